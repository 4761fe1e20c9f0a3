#pragma once

#include "library.hpp"

#include <string>
#include <vector>

namespace atpg {

struct Cell {
  std::string name;
  const CellType *type = nullptr;
  int block = 0;          // 0 for the level's own cells
  std::vector<int> nets;  // one per pin of the type, -1 when open
};

struct Port {
  std::string name;  // bit name, as scan_in[3]
  int net = -1;
  bool input = true;
};

// The level's netlist flattened with the blocks that it instantiates
struct Design {
  std::string top;
  std::vector<std::string> net_names;
  std::vector<Cell> cells;
  std::vector<Port> ports;
  std::vector<std::string> blocks;        // instance path of each block, "" for the level
  std::vector<std::string> block_modules; // module of each block
  int constant[2] = {-1, -1};
};

Design read_design(const std::vector<std::string> &netlists, const std::string &top, const Library &library);

std::string read_file(const std::string &path);

} // namespace atpg
