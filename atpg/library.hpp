#pragma once

#include "logic.hpp"

#include <map>
#include <string>
#include <vector>

namespace atpg {

enum class Kind { Unsupported, Physical, Logic, Flop, Gate, Memory };

struct CellType {
  std::string name;
  Kind kind = Kind::Unsupported;
  std::string problem;

  // Pins in a fixed order; the programs take the inputs in the order of
  // `inputs`. Bus pins of macros are single bits named as in the LEF.
  std::vector<std::string> pins;
  std::vector<bool> output;
  std::vector<int> inputs;
  std::vector<int> outputs;
  std::vector<int> input_slot;  // pin -> position in inputs, or -1
  std::vector<int> output_slot; // pin -> position in outputs, or -1

  // Logic: outputs over the inputs
  Program function;

  // Flop: the state variable is register inputs, its complement inputs + 1.
  // `function` gives the outputs over inputs and both variables, `next` the
  // next state over the inputs, and `clear` and `preset` the asynchronous
  // terms (results empty when the flop has none).
  Program next;
  Program asynchronous;
  int clock_pin = -1;
  int clear_preset_state = 0;
  int clear_preset_complement = 0;
  bool has_clear = false;
  bool has_preset = false;

  // Gate: the latched enable while the clock is low, over the inputs
  Program latch;
  int enable_pin = -1;
  int test_pin = -1;
  int gated_pin = -1;

  // Memory: the pins of the built-in synchronous SRAM model
  int words = 0;
  int width = 0;
  int clock = -1;
  int chip_enable = -1;
  int write_enable = -1;
  std::vector<int> address;
  std::vector<int> write_data;
  std::vector<int> read_data;

  int pin(const std::string &name) const;
};

class Library {
public:
  void read_liberty(const std::string &path);
  void read_lef(const std::string &path);
  void finish();
  const CellType *find(const std::string &name) const;
  std::vector<std::string> files;

private:
  struct LefMacro {
    std::string class_name;
    std::vector<std::pair<std::string, std::string>> pins;
  };
  struct LibertyPin {
    std::string direction;
    std::string function;
    std::string state_function;
    bool clock_gate_clock = false;
    bool clock_gate_enable = false;
    bool clock_gate_test = false;
    bool clock_gate_out = false;
    bool internal = false;
  };
  struct LibertyCell {
    std::string name;
    std::vector<std::pair<std::string, LibertyPin>> pins;
    bool has_ff = false;
    bool has_latch = false;
    bool has_memory = false;
    std::string ff_state, ff_complement, clocked_on, next_state, clear, preset;
    std::string clear_preset_var1, clear_preset_var2;
    std::string statetable_inputs, statetable_outputs, statetable;
    std::string clock_gating;
    std::string source;
  };
  std::map<std::string, LibertyCell> liberty_;
  std::map<std::string, LefMacro> lef_;
  std::map<std::string, CellType> cells_;

  void build(const LibertyCell &cell, CellType &type);
  void build_memory(const std::string &name, const LefMacro &macro, CellType &type);
};

} // namespace atpg
