#pragma once

#include "model.hpp"

#include <unordered_map>
#include <vector>

namespace atpg {

// Value forced by a stuck-at fault: a stuck clock pin never gives an edge
inline Value forced_value(const Model &model, const Fault &fault) {
  return model.pin_is_clock(fault.cell, fault.pin) ? known(false) : known(fault.value != 0);
}

// Pin of a cell forced in some machines
struct Force {
  int pin;
  Value value;
  uint64_t lanes;
};

// Cell evaluation from input registers. `reg` holds the inputs in slot order
// and room for the program steps; `state` is the flop state, `read` the
// memory outputs. Outputs go to out[] in output slot order.
void evaluate_outputs(const Model &model, int cell, Value *reg, Value state, const Value *read, Value *out);

// Flop state after the frame: clocked by `pulse` (the clock pin's value)
// and then held by its asynchronous inputs
Value captured_state(const Model &model, int cell, Value *reg, Value state);

// Asynchronous terms of a flop applied to a state
Value apply_asynchronous(const CellType &type, Value *reg, Value state);

// Synchronous SRAM as the kit's behavioural models describe it, one
// instance for 64 machines. Contents start unknown.
struct MemoryState {
  std::unordered_map<int, std::vector<Value>> rows;
  std::vector<Value> read;
  void clear(int width) {
    rows.clear();
    read.assign(width, unknown());
  }
};

void memory_pulse(const CellType &type, MemoryState &memory, const Value *inputs);

// Cycle simulator of the whole level for 64 machines: each bit of a value is
// a pattern or a faulty machine
class Sequencer {
public:
  explicit Sequencer(const Model &model);

  std::vector<Value> net;
  std::vector<Value> state;
  std::vector<MemoryState> memory;
  bool memories_modelled = false;

  void reset();
  void clear_nets();
  void inject(const std::vector<const Fault *> &faults);
  void clear_injections();
  void set_ports(const std::vector<Value> &ports);
  void evaluate(const std::vector<int> &cells);
  void clock(const std::vector<int> *flops = nullptr);

private:
  const Model &model_;
  std::vector<int> first_force_;
  std::vector<int> next_force_;
  std::vector<Force> forces_;
  std::vector<int> forced_cells_;
  std::vector<Value> memory_inputs_;
  std::vector<Value> next_;

  void gather(int cell, Value *reg, bool &forced_outputs);
};

// Longest capture that the simulator and the search model
constexpr int most_pulses = 6;

// Fault simulator of up to 64 capture patterns in parallel, one to six
// pulses each, with the effect of one fault traced frame by frame through its
// fan-out, the flops it changes and the SRAMs whose inputs it reaches
class PatternSimulator {
public:
  explicit PatternSimulator(const Model &model);

  // Good machine: capture ports of each frame, scan states after the load
  void good(const std::vector<std::vector<Value>> &frame_ports, const std::vector<Value> &scan_state, uint64_t valid);

  int frames = 0;
  uint64_t valid = 0;
  std::vector<std::vector<Value>> net;    // per frame
  std::vector<std::vector<Value>> state;  // per frame and the state after the last

  // Patterns that detect the fault, at a compared output before the first
  // pulse or at a scan flop after the last
  uint64_t detect(const Fault &fault);

  // Patterns in which the SRAM gives known read data in a frame after the
  // first, which only a word written earlier in the capture can give
  uint64_t known_reads(int memory) const;

private:
  const Model &model_;
  std::vector<std::vector<std::vector<Value>>> read_;        // frame, memory, bit
  std::vector<std::vector<MemoryState>> memory_before_;      // frame, memory
  std::vector<std::vector<Value>> faulty_;
  std::vector<std::vector<uint32_t>> net_mark_;
  std::vector<std::vector<Value>> faulty_state_;
  std::vector<std::vector<uint32_t>> state_mark_;
  std::vector<std::vector<int>> changed_states_;             // per frame
  std::vector<uint32_t> cell_mark_, flop_mark_;
  std::vector<int> heap_, touched_, touched_memories_;
  std::vector<uint8_t> compared_;
  uint32_t stamp_ = 0;
  int frame_ = 0;

  Value value(int target) const {
    return target < 0 ? unknown() : net_mark_[frame_][target] == stamp_ ? faulty_[frame_][target] : net[frame_][target];
  }
  Value state_value(int flop, int frame) const {
    return state_mark_[frame][flop] == stamp_ ? faulty_state_[frame][flop] : state[frame][flop];
  }
};

// Shift-mode reach of a fault: whether it can change what the chains move,
// the flops and gates whose test inputs it can change, and the chains whose
// shift it can change (-1 for any)
bool shift_reach(const Model &model, const Fault &fault, std::vector<int> &activated, std::vector<int> &chains);

// Cells that every shift needs: the chains, the clock tree and the test
// inputs. A set of faults adds the data cones of the flops and gates whose
// test inputs it can change.
std::vector<uint8_t> shift_core(const Model &model);
std::vector<uint8_t> chain_core(const Model &model, int chain);
std::vector<int> shift_cells(const Model &model, const std::vector<uint8_t> &core, const std::vector<int> &activated);

} // namespace atpg
