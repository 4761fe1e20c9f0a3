#pragma once

#include "netlist.hpp"

#include <string>
#include <vector>

namespace atpg {

enum class Role : uint8_t { Physical, Logic, ClockBuffer, Gate, ScanFlop, Flop, Memory };

enum class PortRole : uint8_t { Clock, ScanIn, ScanEnable, TestMode, Reset, Capture, ScanOut, Output };

// Pin settings of a frame, one value for each input port
enum class Mode { Shift, Capture };

enum Class : uint8_t { NotRun, DC, DT, UT, UU, UR, PB, SR, MA, UD, ND, ClassCount };
extern const char *const class_names[ClassCount];

struct Fault {
  int cell;
  int pin;
  int value;
  Class result = NotRun;
  int pattern = -1;
  bool sensitive = false;  // can change what the shift moves
  bool shadow = false;     // at an SRAM pin, or undetectable with every SRAM read unknown
  uint8_t note = 0;        // reason of an ND or UD, or what decided a proof
};

struct Chain {
  int index = 0;           // scan_in port bit
  int domain = 0;
  int in_port = -1;
  int out_port = -1;
  int block = 0;           // block whose own chain this is
  std::vector<int> flops;  // cells from scan_in to scan_out
  // Per flop: the state after a load is the applied bit XOR load_invert,
  // and unload sample (length - 1 - position) is the state XOR unload_invert
  std::vector<uint8_t> load_invert;
  std::vector<uint8_t> unload_invert;
};

struct ExpectedChain {
  int index;
  std::string domain;
  int length;
  std::string first, last;
};

class Model {
public:
  Model(const Design &design, const std::vector<std::string> &clock_names);

  const Design &design;
  int nets = 0;

  // Nets
  std::vector<int> driver_cell;   // -1 for ports, constants and open nets
  std::vector<int> driver_pin;
  std::vector<int> load_start;    // loads of net n in loads[load_start[n] .. load_start[n + 1])
  std::vector<std::pair<int, int>> loads;  // cell, pin
  std::vector<int> clock_domain;  // domain of a clock net, else -1
  std::vector<int> output_port;   // port index of a compared or scan output, else -1
  std::vector<std::vector<int>> output_ports;  // every output port of a net
  std::vector<int> input_port;    // input port that drives a net, else -1

  // Cells
  std::vector<Role> role;
  std::vector<int> order;     // evaluation order of every cell with a logic role
  std::vector<int> position;  // cell -> place in order
  std::vector<int> state_of;  // cell -> index among flops, or -1
  std::vector<int> memory_of; // cell -> index among memories, or -1
  std::vector<int> flops;     // scan flops first, then the others
  int scan_flops = 0;
  std::vector<int> memories;
  std::vector<int> gates;
  std::vector<int> flop_domain;  // per flop index
  std::vector<uint8_t> combinational_input;  // per cell pin start: pin feeds the cell's outputs in the frame
  std::vector<int> pin_start;    // cell -> first entry of its pins in per-pin arrays

  // Ports
  std::vector<PortRole> port_role;
  std::vector<std::string> domains;
  std::vector<int> domain_port;
  std::vector<int> capture_inputs;  // port indices in pattern order
  std::vector<int> compared_outputs;
  std::vector<int> scan_in_ports, scan_out_ports;

  // Scan
  std::vector<Chain> chains;
  std::vector<int> chain_of;  // cell -> its chain, or -1
  int shift_cycles = 0;
  std::vector<Value> shift_constant;  // per net, with every state unknown

  std::vector<Fault> faults;

  bool is_clock_net(int net) const { return net >= 0 && clock_domain[net] >= 0; }
  bool pin_is_clock(int cell, int pin) const;
  Value port_value(int port, Mode mode, int domain) const;

  void trace_chains();
  void check_chains(const std::vector<std::pair<std::string, std::vector<ExpectedChain>>> &reports);
  void make_faults();
  void evaluate_shift_constants();

  std::string cell_name(int cell) const { return design.cells[cell].name; }
  std::string pin_name(int cell, int pin) const {
    return design.cells[cell].name + "/" + design.cells[cell].type->pins[pin];
  }
  std::string fault_name(const Fault &fault) const { return pin_name(fault.cell, fault.pin); }

private:
  void classify_ports(const std::vector<std::string> &clock_names);
  void connect();
  void trace_clocks();
  void sort_cells();
};

// Cells on each side of each SRAM: the logic, flops and clock cells behind
// its input pins, and the logic that its read data reaches within a frame
struct SramSides {
  std::vector<int> write, read;  // cell -> first SRAM index, or -1
};
SramSides sram_sides(const Model &model);

// The SRAM that a fault of the shadow belongs to: its own, or the first on
// whose write or read side its cell lies, or -1
int shadow_memory(const Model &model, const SramSides &sides, const Fault &fault);

std::vector<ExpectedChain> read_chain_report(const std::string &path);

bool glob_match(const std::string &pattern, const std::string &text);

} // namespace atpg
