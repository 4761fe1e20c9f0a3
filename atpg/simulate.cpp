#include "simulate.hpp"

#include <algorithm>
#include <map>

namespace atpg {

namespace {

void asynchronous_pair(const CellType &type, Value *reg, Value state, Value &out, Value &complement) {
  if (!type.has_clear && !type.has_preset) {
    out = state;
    complement = invert(state);
    return;
  }
  run(type.asynchronous, reg);
  Value clear = type.has_clear ? reg[type.asynchronous.results[0]] : known(false);
  Value preset = type.has_preset ? reg[type.asynchronous.results[type.has_clear ? 1 : 0]] : known(false);
  out = choose(clear, choose(preset, known(type.clear_preset_state != 0), known(false)),
               choose(preset, known(true), state));
  complement = choose(both(clear, preset), known(type.clear_preset_complement != 0), invert(out));
}

} // namespace

Value apply_asynchronous(const CellType &type, Value *reg, Value state) {
  Value out, complement;
  asynchronous_pair(type, reg, state, out, complement);
  return out;
}

void evaluate_outputs(const Model &model, int cell, Value *reg, Value state, const Value *read, Value *out) {
  const CellType &type = *model.design.cells[cell].type;
  switch (model.role[cell]) {
  case Role::Logic:
    run(type.function, reg);
    for (size_t k = 0; k < type.outputs.size(); ++k)
      out[k] = reg[type.function.results[k]];
    break;
  case Role::ClockBuffer:
    out[0] = reg[0];
    break;
  case Role::Gate: {
    run(type.latch, reg);
    Value clock = reg[type.input_slot[type.clock_pin]];
    out[0] = clocked(clock, both(clock, reg[type.latch.results[0]]));
    break;
  }
  case Role::ScanFlop:
  case Role::Flop: {
    int count = int(type.inputs.size());
    Value value, complement;
    asynchronous_pair(type, reg, state, value, complement);
    reg[count] = value;
    reg[count + 1] = complement;
    run(type.function, reg);
    for (size_t k = 0; k < type.outputs.size(); ++k)
      out[k] = reg[type.function.results[k]];
    break;
  }
  case Role::Memory:
    for (size_t bit = 0; bit < type.read_data.size(); ++bit)
      out[type.output_slot[type.read_data[bit]]] = read ? read[bit] : unknown();
    break;
  default:
    break;
  }
}

Value captured_state(const Model &model, int cell, Value *reg, Value state) {
  const CellType &type = *model.design.cells[cell].type;
  Value held = apply_asynchronous(type, reg, state);
  run(type.next, reg);
  Value next = reg[type.next.results[0]];
  Value pulse = reg[type.input_slot[type.clock_pin]];
  return apply_asynchronous(type, reg, clocked(pulse, choose(pulse, next, held)));
}

void memory_pulse(const CellType &type, MemoryState &memory, const Value *inputs) {
  auto input = [&](int pin) { return inputs[type.input_slot[pin]]; };
  Value pulse = input(type.clock);
  Value enable = input(type.chip_enable);
  Value write = input(type.write_enable);
  int bits = int(type.address.size());
  std::vector<Value> address(bits);
  uint64_t addressed = all_bits;
  for (int bit = 0; bit < bits; ++bit) {
    address[bit] = input(type.address[bit]);
    addressed &= address[bit].one | address[bit].zero;
  }

  // Machines grouped by their known address
  std::map<int, uint64_t> groups;
  bool uniform = addressed == all_bits;
  for (int bit = 0; bit < bits && uniform; ++bit)
    uniform = address[bit].one == all_bits || address[bit].zero == all_bits;
  if (uniform) {
    int row = 0;
    for (int bit = 0; bit < bits; ++bit)
      row |= (address[bit].one ? 1 : 0) << bit;
    groups[row] = all_bits;
  } else {
    for (int lane = 0; lane < 64; ++lane) {
      if (!(addressed >> lane & 1))
        continue;
      int row = 0;
      for (int bit = 0; bit < bits; ++bit)
        row |= int(address[bit].one >> lane & 1) << bit;
      groups[row] |= uint64_t(1) << lane;
    }
  }

  // Read of the old contents, then the write
  int width = type.width;
  std::vector<Value> fresh(width, unknown());
  for (const auto &[row, lanes] : groups) {
    auto found = memory.rows.find(row);
    if (found == memory.rows.end())
      continue;
    for (int bit = 0; bit < width; ++bit)
      fresh[bit] = merge(fresh[bit], found->second[bit], lanes);
  }
  for (int bit = 0; bit < width; ++bit) {
    Value data{fresh[bit].one & enable.one, fresh[bit].zero & enable.one};
    memory.read[bit] = clocked(pulse, choose(pulse, data, memory.read[bit]));
  }
  Value writes = both(both(pulse, enable), write);
  uint64_t possible = ~writes.zero;
  uint64_t definite = writes.one;
  if (!possible)
    return;
  for (const auto &[row, lanes] : groups) {
    if (!(lanes & possible))
      continue;
    auto found = memory.rows.find(row);
    if (found == memory.rows.end())
      found = memory.rows.emplace(row, std::vector<Value>(width, unknown())).first;
    std::vector<Value> &data = found->second;
    for (int bit = 0; bit < width; ++bit) {
      Value written = input(type.write_data[bit]);
      data[bit] = merge(data[bit], written, lanes & definite);
      data[bit] = merge(data[bit], unknown(), lanes & possible & ~definite);
    }
  }
  uint64_t wipe = possible & ~addressed;
  if (!wipe)
    return;
  for (auto &[row, data] : memory.rows) {
    uint64_t lanes = wipe;
    for (int bit = 0; bit < bits; ++bit)
      lanes &= (row >> bit & 1) ? ~address[bit].zero : ~address[bit].one;
    if (lanes)
      for (Value &value : data)
        value = merge(value, unknown(), lanes);
  }
}

// Sequencer

Sequencer::Sequencer(const Model &model) : model_(model) {
  net.assign(model.nets, unknown());
  state.assign(model.flops.size(), unknown());
  memory.resize(model.memories.size());
  first_force_.assign(model.design.cells.size(), -1);
  reset();
}

void Sequencer::reset() {
  std::fill(net.begin(), net.end(), unknown());
  net[model_.design.constant[0]] = known(false);
  net[model_.design.constant[1]] = known(true);
  std::fill(state.begin(), state.end(), unknown());
  for (size_t index = 0; index < memory.size(); ++index)
    memory[index].clear(model_.design.cells[model_.memories[index]].type->width);
}

void Sequencer::clear_nets() {
  std::fill(net.begin(), net.end(), unknown());
  net[model_.design.constant[0]] = known(false);
  net[model_.design.constant[1]] = known(true);
}

void Sequencer::clear_injections() {
  for (int cell : forced_cells_)
    first_force_[cell] = -1;
  forced_cells_.clear();
  forces_.clear();
  next_force_.clear();
}

void Sequencer::inject(const std::vector<const Fault *> &faults) {
  clear_injections();
  for (size_t lane = 0; lane < faults.size(); ++lane) {
    const Fault &fault = *faults[lane];
    if (first_force_[fault.cell] < 0)
      forced_cells_.push_back(fault.cell);
    forces_.push_back(Force{fault.pin, forced_value(model_, fault), uint64_t(1) << lane});
    next_force_.push_back(first_force_[fault.cell]);
    first_force_[fault.cell] = int(forces_.size()) - 1;
  }
}

void Sequencer::set_ports(const std::vector<Value> &ports) {
  for (size_t port = 0; port < ports.size(); ++port)
    if (model_.design.ports[port].input)
      net[model_.design.ports[port].net] = ports[port];
}

void Sequencer::gather(int cell, Value *reg, bool &forced_outputs) {
  const Cell &item = model_.design.cells[cell];
  const CellType &type = *item.type;
  for (size_t slot = 0; slot < type.inputs.size(); ++slot) {
    int target = item.nets[type.inputs[slot]];
    reg[slot] = target < 0 ? unknown() : net[target];
  }
  forced_outputs = false;
  for (int index = first_force_[cell]; index >= 0; index = next_force_[index]) {
    const Force &force = forces_[index];
    if (type.output[force.pin])
      forced_outputs = true;
    else
      reg[type.input_slot[force.pin]] = merge(reg[type.input_slot[force.pin]], force.value, force.lanes);
  }
}

void Sequencer::evaluate(const std::vector<int> &cells) {
  Value reg[256];
  Value out[8];
  for (int cell : cells) {
    const Cell &item = model_.design.cells[cell];
    const CellType &type = *item.type;
    bool forced_outputs;
    gather(cell, reg, forced_outputs);
    int flop = model_.state_of[cell];
    int memory_index = model_.memory_of[cell];
    const Value *read = memories_modelled && memory_index >= 0 ? memory[memory_index].read.data() : nullptr;
    if (type.outputs.size() > 8) {
      std::vector<Value> wide(type.outputs.size());
      evaluate_outputs(model_, cell, reg, unknown(), read, wide.data());
      for (size_t k = 0; k < type.outputs.size(); ++k)
        if (item.nets[type.outputs[k]] >= 0)
          net[item.nets[type.outputs[k]]] = wide[k];
    } else {
      evaluate_outputs(model_, cell, reg, flop >= 0 ? state[flop] : unknown(), read, out);
      for (size_t k = 0; k < type.outputs.size(); ++k)
        if (item.nets[type.outputs[k]] >= 0)
          net[item.nets[type.outputs[k]]] = out[k];
    }
    if (forced_outputs) {
      for (int index = first_force_[cell]; index >= 0; index = next_force_[index]) {
        const Force &force = forces_[index];
        int target = item.nets[force.pin];
        if (type.output[force.pin] && target >= 0)
          net[target] = merge(net[target], force.value, force.lanes);
      }
    }
  }
}

void Sequencer::clock(const std::vector<int> *flops) {
  Value reg[256];
  bool unused;
  next_.resize(state.size());
  if (flops) {
    for (int flop : *flops) {
      int cell = model_.flops[flop];
      gather(cell, reg, unused);
      next_[flop] = captured_state(model_, cell, reg, state[flop]);
    }
    for (int flop : *flops)
      state[flop] = next_[flop];
  } else {
    for (size_t flop = 0; flop < model_.flops.size(); ++flop) {
      int cell = model_.flops[flop];
      gather(cell, reg, unused);
      next_[flop] = captured_state(model_, cell, reg, state[flop]);
    }
    state.swap(next_);
  }
  if (!memories_modelled)
    return;
  for (size_t index = 0; index < model_.memories.size(); ++index) {
    int cell = model_.memories[index];
    const CellType &type = *model_.design.cells[cell].type;
    memory_inputs_.resize(type.inputs.size());
    gather(cell, memory_inputs_.data(), unused);
    memory_pulse(type, memory[index], memory_inputs_.data());
  }
}

// Pattern simulator

PatternSimulator::PatternSimulator(const Model &model) : model_(model) {
  const int most = most_pulses;
  net.assign(most, std::vector<Value>(model.nets, unknown()));
  faulty_.assign(most, std::vector<Value>(model.nets, unknown()));
  net_mark_.assign(most, std::vector<uint32_t>(model.nets, 0));
  state.assign(most + 1, std::vector<Value>(model.flops.size(), unknown()));
  faulty_state_.assign(most + 1, std::vector<Value>(model.flops.size(), unknown()));
  state_mark_.assign(most + 1, std::vector<uint32_t>(model.flops.size(), 0));
  changed_states_.resize(most + 1);
  read_.resize(most);
  memory_before_.resize(most);
  cell_mark_.assign(model.design.cells.size(), 0);
  flop_mark_.assign(model.design.cells.size(), 0);
  compared_.assign(model.nets, 0);
  for (int port : model.compared_outputs)
    compared_[model.design.ports[port].net] = 1;
}

void PatternSimulator::good(const std::vector<std::vector<Value>> &frame_ports, const std::vector<Value> &scan_state,
                            uint64_t mask) {
  frames = int(frame_ports.size());
  if (frames < 1 || frames > most_pulses)
    throw Error("capture of " + std::to_string(frames) + " pulses is not modelled");
  valid = mask;
  std::fill(state[0].begin(), state[0].end(), unknown());
  std::copy(scan_state.begin(), scan_state.end(), state[0].begin());
  std::vector<MemoryState> current(model_.memories.size());
  for (size_t index = 0; index < current.size(); ++index)
    current[index].clear(model_.design.cells[model_.memories[index]].type->width);
  Value reg[256];
  std::vector<Value> out(256);
  for (int frame = 0; frame < frames; ++frame) {
    std::vector<Value> &values = net[frame];
    std::fill(values.begin(), values.end(), unknown());
    values[model_.design.constant[0]] = known(false);
    values[model_.design.constant[1]] = known(true);
    for (size_t port = 0; port < frame_ports[frame].size(); ++port)
      if (model_.design.ports[port].input)
        values[model_.design.ports[port].net] = frame_ports[frame][port];
    read_[frame].resize(current.size());
    for (size_t index = 0; index < current.size(); ++index)
      read_[frame][index] = current[index].read;
    for (int cell : model_.order) {
      const Cell &item = model_.design.cells[cell];
      const CellType &type = *item.type;
      for (size_t slot = 0; slot < type.inputs.size(); ++slot) {
        int target = item.nets[type.inputs[slot]];
        reg[slot] = target < 0 ? unknown() : values[target];
      }
      int flop = model_.state_of[cell];
      int memory = model_.memory_of[cell];
      evaluate_outputs(model_, cell, reg, flop >= 0 ? state[frame][flop] : unknown(),
                       memory >= 0 ? read_[frame][memory].data() : nullptr, out.data());
      for (size_t k = 0; k < type.outputs.size(); ++k)
        if (item.nets[type.outputs[k]] >= 0)
          values[item.nets[type.outputs[k]]] = out[k];
    }
    for (size_t flop = 0; flop < model_.flops.size(); ++flop) {
      int cell = model_.flops[flop];
      const Cell &item = model_.design.cells[cell];
      const CellType &type = *item.type;
      for (size_t slot = 0; slot < type.inputs.size(); ++slot) {
        int target = item.nets[type.inputs[slot]];
        reg[slot] = target < 0 ? unknown() : values[target];
      }
      state[frame + 1][flop] = captured_state(model_, cell, reg, state[frame][flop]);
    }
    memory_before_[frame] = current;
    for (size_t index = 0; index < current.size(); ++index) {
      const Cell &item = model_.design.cells[model_.memories[index]];
      const CellType &type = *item.type;
      std::vector<Value> inputs(type.inputs.size());
      for (size_t slot = 0; slot < type.inputs.size(); ++slot) {
        int target = item.nets[type.inputs[slot]];
        inputs[slot] = target < 0 ? unknown() : values[target];
      }
      memory_pulse(type, current[index], inputs.data());
    }
  }
}

uint64_t PatternSimulator::known_reads(int memory) const {
  uint64_t lanes = 0;
  for (int frame = 1; frame < frames; ++frame)
    for (const Value &bit : read_[frame][memory])
      lanes |= (bit.one | bit.zero) & valid;
  return lanes;
}

uint64_t PatternSimulator::detect(const Fault &fault) {
  if (++stamp_ > 0x0fffffff) {
    for (auto &marks : net_mark_)
      std::fill(marks.begin(), marks.end(), 0);
    for (auto &marks : state_mark_)
      std::fill(marks.begin(), marks.end(), 0);
    std::fill(cell_mark_.begin(), cell_mark_.end(), 0);
    std::fill(flop_mark_.begin(), flop_mark_.end(), 0);
    stamp_ = 1;
  }
  for (auto &list : changed_states_)
    list.clear();
  struct FaultyMemory {
    int memory;
    MemoryState content;
    bool differs;  // read differs from the good one in the current frame
  };
  std::vector<FaultyMemory> memories;
  uint64_t found = 0;
  const std::vector<int> &position = model_.position;
  auto later = [&](int left, int right) { return position[left] > position[right]; };
  uint32_t tick = 0;
  auto push_cell = [&](int cell) {
    if (cell_mark_[cell] == tick)
      return;
    cell_mark_[cell] = tick;
    heap_.push_back(cell);
    std::push_heap(heap_.begin(), heap_.end(), later);
  };
  auto touch = [&](int cell, std::vector<int> &list) {
    if (flop_mark_[cell] == tick)
      return;
    flop_mark_[cell] = tick;
    list.push_back(cell);
  };
  auto set_net = [&](int target, Value value) {
    if (same(value, net[frame_][target]))
      return;
    faulty_[frame_][target] = value;
    net_mark_[frame_][target] = stamp_;
    if (frame_ == 0 && compared_[target])
      found |= differ(net[0][target], value);
    for (int k = model_.load_start[target]; k < model_.load_start[target + 1]; ++k) {
      auto [cell, pin] = model_.loads[k];
      Role kind = model_.role[cell];
      if (kind == Role::Memory) {
        touch(cell, touched_memories_);
      } else if (kind == Role::ScanFlop || kind == Role::Flop) {
        touch(cell, touched_);
        if (model_.combinational_input[model_.pin_start[cell] + pin])
          push_cell(cell);
      } else {
        push_cell(cell);
      }
    }
  };

  const Cell &site = model_.design.cells[fault.cell];
  const CellType &site_type = *site.type;
  Value forced = forced_value(model_, fault);
  bool output_fault = site_type.output[fault.pin];
  Role site_role = model_.role[fault.cell];
  Value reg[256];
  std::vector<Value> out(256);
  auto gather = [&](int cell) {
    const Cell &item = model_.design.cells[cell];
    const CellType &type = *item.type;
    for (size_t slot = 0; slot < type.inputs.size(); ++slot)
      reg[slot] = value(item.nets[type.inputs[slot]]);
    if (cell == fault.cell && !output_fault)
      reg[type.input_slot[fault.pin]] = forced;
  };

  for (int frame = 0; frame < frames; ++frame) {
    frame_ = frame;
    // A tick for each frame of each fault, eight to a fault so that the
    // last frame of one fault never shares a tick with the next fault
    static_assert(most_pulses < 8, "ticks of a fault overlap the next");
    tick = stamp_ * 8 + uint32_t(frame) + 1;
    heap_.clear();
    touched_.clear();
    touched_memories_.clear();

    // Seeds: the site, the flops and the SRAMs that differ already
    if (output_fault) {
      int target = site.nets[fault.pin];
      if (target >= 0)
        set_net(target, forced);
    } else if (site_role == Role::Memory) {
      touch(fault.cell, touched_memories_);
    } else if (site_role == Role::ScanFlop || site_role == Role::Flop) {
      touch(fault.cell, touched_);
      if (model_.combinational_input[model_.pin_start[fault.cell] + fault.pin])
        push_cell(fault.cell);
    } else {
      push_cell(fault.cell);
    }
    for (int flop : changed_states_[frame]) {
      int cell = model_.flops[flop];
      touch(cell, touched_);
      push_cell(cell);
    }
    for (FaultyMemory &memory : memories) {
      int cell = model_.memories[memory.memory];
      touch(cell, touched_memories_);
      if (memory.differs)
        push_cell(cell);
    }

    while (!heap_.empty()) {
      std::pop_heap(heap_.begin(), heap_.end(), later);
      int cell = heap_.back();
      heap_.pop_back();
      const Cell &item = model_.design.cells[cell];
      const CellType &type = *item.type;
      gather(cell);
      int flop = model_.state_of[cell];
      int memory = model_.memory_of[cell];
      const Value *read = nullptr;
      if (memory >= 0) {
        read = read_[frame][memory].data();
        for (const FaultyMemory &faulty : memories)
          if (faulty.memory == memory)
            read = faulty.content.read.data();
      }
      evaluate_outputs(model_, cell, reg, flop >= 0 ? state_value(flop, frame) : unknown(), read, out.data());
      for (size_t k = 0; k < type.outputs.size(); ++k) {
        int target = item.nets[type.outputs[k]];
        if (target < 0 || (cell == fault.cell && output_fault && type.outputs[k] == fault.pin))
          continue;
        set_net(target, out[k]);
      }
    }

    // States and SRAM contents after the pulse
    for (int cell : touched_) {
      int flop = model_.state_of[cell];
      gather(cell);
      Value next = captured_state(model_, cell, reg, state_value(flop, frame));
      if (!same(next, state[frame + 1][flop])) {
        faulty_state_[frame + 1][flop] = next;
        state_mark_[frame + 1][flop] = stamp_;
        changed_states_[frame + 1].push_back(flop);
      }
    }
    for (int cell : touched_memories_) {
      int memory = model_.memory_of[cell];
      FaultyMemory *faulty = nullptr;
      for (FaultyMemory &item : memories)
        if (item.memory == memory)
          faulty = &item;
      if (!faulty) {
        memories.push_back(FaultyMemory{memory, memory_before_[frame][memory], false});
        faulty = &memories.back();
      }
      const CellType &type = *model_.design.cells[cell].type;
      gather(cell);
      memory_pulse(type, faulty->content, reg);
      faulty->differs = false;
      if (frame + 1 < frames)
        for (int bit = 0; bit < type.width && !faulty->differs; ++bit)
          faulty->differs = !same(faulty->content.read[bit], read_[frame + 1][memory][bit]);
    }
  }
  for (int flop : changed_states_[frames])
    if (flop < model_.scan_flops)
      found |= differ(state[frames][flop], faulty_state_[frames][flop]);
  return found & valid;
}

// Shift-mode reach

namespace {

// Whether a cell output (or next state) can change when the `changing`
// inputs change, with the other inputs at their shift values. Unknown inputs
// are tried at both values.
struct Reach {
  bool output[8] = {};
  bool next = false;
};

Reach can_change(const Model &model, int cell, const std::vector<uint8_t> &changing, bool want_next) {
  const Cell &item = model.design.cells[cell];
  const CellType &type = *item.type;
  Reach result;
  std::vector<int> varying, open;
  Value reg[256];
  int clock_slot = type.clock_pin >= 0 ? type.input_slot[type.clock_pin] : -1;
  for (size_t slot = 0; slot < type.inputs.size(); ++slot) {
    int target = item.nets[type.inputs[slot]];
    Value constant = target < 0 ? unknown() : model.shift_constant[target];
    reg[slot] = constant;
    if (changing[slot])
      varying.push_back(int(slot));
    else if (!(constant.one | constant.zero) && !(want_next && int(slot) == clock_slot))
      open.push_back(int(slot));
  }
  int count = int(varying.size() + open.size());
  if (count > 6) {
    for (bool &flag : result.output)
      flag = true;
    result.next = true;
    return result;
  }
  int lanes = 1 << count;
  for (int index = 0; index < count; ++index) {
    uint64_t ones = 0;
    for (int lane = 0; lane < lanes; ++lane)
      if (lane >> index & 1)
        ones |= uint64_t(1) << lane;
    uint64_t used = lanes == 64 ? all_bits : (uint64_t(1) << lanes) - 1;
    int slot = index < int(open.size()) ? open[index] : varying[index - open.size()];
    reg[slot] = Value{ones, ~ones & used};
  }
  auto varies = [&](Value value) {
    int fixed = int(open.size());
    for (int assignment = 0; assignment < (1 << fixed); ++assignment) {
      bool seen[2] = {false, false};
      for (int change = 0; change < (1 << varying.size()); ++change) {
        int lane = assignment | change << fixed;
        if (value.one >> lane & 1)
          seen[1] = true;
        else if (value.zero >> lane & 1)
          seen[0] = true;
        else
          return true;
      }
      if (seen[0] && seen[1])
        return true;
    }
    return false;
  };
  if (want_next) {
    Value copy[256];
    std::copy(reg, reg + type.inputs.size(), copy);
    run(type.next, copy);
    result.next = varies(copy[type.next.results[0]]);
    return result;
  }
  Value out[8];
  evaluate_outputs(model, cell, reg, unknown(), nullptr, out);
  for (size_t k = 0; k < type.outputs.size() && k < 8; ++k)
    result.output[k] = varies(out[k]);
  return result;
}

} // namespace

bool shift_reach(const Model &model, const Fault &fault, std::vector<int> &activated, std::vector<int> &chains) {
  activated.clear();
  chains.clear();
  thread_local std::vector<std::vector<uint8_t>> changing_pins;
  thread_local std::vector<int> marked;
  if (changing_pins.size() != model.design.cells.size())
    changing_pins.assign(model.design.cells.size(), {});
  for (int cell : marked)
    changing_pins[cell].clear();
  marked.clear();

  const std::vector<int> &position = model.position;
  auto later = [&](int left, int right) { return position[left] > position[right]; };
  std::vector<int> heap;
  std::vector<int> sinks;
  bool sensitive = false;
  auto mark_pin = [&](int cell, int pin) {
    std::vector<uint8_t> &pins = changing_pins[cell];
    if (pins.empty()) {
      pins.assign(model.design.cells[cell].type->inputs.size(), 0);
      marked.push_back(cell);
      Role kind = model.role[cell];
      if (kind == Role::ScanFlop || kind == Role::Flop) {
        sinks.push_back(cell);
      } else if (kind != Role::Memory) {
        heap.push_back(cell);
        std::push_heap(heap.begin(), heap.end(), later);
      }
    }
    pins[model.design.cells[cell].type->input_slot[pin]] = 1;
  };
  auto changed_net = [&](int target) {
    if (model.output_port[target] >= 0 && model.port_role[model.output_port[target]] == PortRole::ScanOut) {
      sensitive = true;
      for (size_t chain = 0; chain < model.chains.size(); ++chain)
        if (model.chains[chain].out_port == model.output_port[target])
          chains.push_back(int(chain));
    }
    for (int k = model.load_start[target]; k < model.load_start[target + 1]; ++k)
      mark_pin(model.loads[k].first, model.loads[k].second);
  };

  const Cell &site = model.design.cells[fault.cell];
  const CellType &type = *site.type;
  int site_net = site.nets[fault.pin];
  Value forced = forced_value(model, fault);
  Value good = site_net < 0 ? unknown() : model.shift_constant[site_net];
  if ((good.one | good.zero) && same(good, forced))
    return false;
  if (type.output[fault.pin]) {
    if (site_net < 0)
      return false;
    changed_net(site_net);
  } else {
    mark_pin(fault.cell, fault.pin);
  }

  while (!heap.empty()) {
    std::pop_heap(heap.begin(), heap.end(), later);
    int cell = heap.back();
    heap.pop_back();
    const Cell &item = model.design.cells[cell];
    const CellType &cell_type = *item.type;
    if (model.role[cell] == Role::Gate && cell_type.test_pin >= 0 &&
        changing_pins[cell][cell_type.input_slot[cell_type.test_pin]])
      activated.push_back(cell);
    Reach reach = can_change(model, cell, changing_pins[cell], false);
    for (size_t k = 0; k < cell_type.outputs.size(); ++k) {
      int target = item.nets[cell_type.outputs[k]];
      if (target >= 0 && (k >= 8 || reach.output[k]))
        changed_net(target);
    }
  }
  for (int cell : sinks) {
    const Cell &item = model.design.cells[cell];
    const CellType &cell_type = *item.type;
    const std::vector<uint8_t> &pins = changing_pins[cell];
    if (model.role[cell] == Role::Flop) {
      sensitive = true;
      chains.push_back(-1);
      continue;
    }
    if (pins[cell_type.input_slot[cell_type.clock_pin]]) {
      sensitive = true;
      chains.push_back(model.chain_of[cell]);
      continue;
    }
    if (can_change(model, cell, pins, true).next) {
      sensitive = true;
      chains.push_back(model.chain_of[cell]);
      int select = cell_type.pin("SE");
      int data = cell_type.pin("D");
      if ((select >= 0 && pins[cell_type.input_slot[select]]) || (data >= 0 && pins[cell_type.input_slot[data]]))
        activated.push_back(cell);
    }
  }
  std::sort(chains.begin(), chains.end());
  chains.erase(std::unique(chains.begin(), chains.end()), chains.end());
  if (!sensitive) {
    activated.clear();
    chains.clear();
  }
  return sensitive;
}

namespace {

bool held_high(const Model &model, int net) { return net >= 0 && model.shift_constant[net].one == all_bits; }

void close_backward(const Model &model, int start_net, std::vector<uint8_t> &in, std::vector<int> &stack) {
  if (start_net < 0)
    return;
  stack.push_back(start_net);
  while (!stack.empty()) {
    int target = stack.back();
    stack.pop_back();
    int cell = model.driver_cell[target];
    if (cell < 0 || in[cell])
      continue;
    in[cell] = 1;
    const Cell &item = model.design.cells[cell];
    const CellType &type = *item.type;
    bool enable_used = model.role[cell] != Role::Gate || type.test_pin < 0 || !held_high(model, item.nets[type.test_pin]);
    for (int pin : type.inputs) {
      bool follow = model.combinational_input[model.pin_start[cell] + pin];
      if (pin == type.enable_pin && model.role[cell] == Role::Gate && !enable_used)
        follow = false;
      if (follow && item.nets[pin] >= 0)
        stack.push_back(item.nets[pin]);
    }
  }
}

} // namespace

std::vector<uint8_t> shift_core(const Model &model) {
  std::vector<uint8_t> core(model.design.cells.size(), 0);
  std::vector<int> stack;
  for (int cell : model.flops) {
    const Cell &item = model.design.cells[cell];
    const CellType &type = *item.type;
    core[cell] = 1;
    int select = type.pin("SE");
    bool data_used = model.role[cell] == Role::Flop || select < 0 || !held_high(model, item.nets[select]);
    for (int pin : type.inputs) {
      const std::string &name = type.pins[pin];
      if (data_used || name == "SI" || name == "SE" || pin == type.clock_pin ||
          model.combinational_input[model.pin_start[cell] + pin])
        close_backward(model, item.nets[pin], core, stack);
    }
  }
  for (int port : model.scan_out_ports)
    close_backward(model, model.design.ports[port].net, core, stack);
  return core;
}

std::vector<uint8_t> chain_core(const Model &model, int chain) {
  std::vector<uint8_t> core(model.design.cells.size(), 0);
  std::vector<int> stack;
  for (int cell : model.chains[chain].flops) {
    const Cell &item = model.design.cells[cell];
    const CellType &type = *item.type;
    core[cell] = 1;
    for (int pin : type.inputs) {
      const std::string &name = type.pins[pin];
      if (name == "SI" || name == "SE" || pin == type.clock_pin)
        close_backward(model, item.nets[pin], core, stack);
    }
  }
  close_backward(model, model.design.ports[model.chains[chain].out_port].net, core, stack);
  return core;
}

std::vector<int> shift_cells(const Model &model, const std::vector<uint8_t> &core, const std::vector<int> &activated) {
  std::vector<uint8_t> in = core;
  std::vector<int> stack;
  for (int cell : activated) {
    const Cell &item = model.design.cells[cell];
    const CellType &type = *item.type;
    if (model.role[cell] == Role::Gate) {
      close_backward(model, item.nets[type.enable_pin], in, stack);
    } else {
      for (int pin : type.inputs)
        close_backward(model, item.nets[pin], in, stack);
    }
  }
  std::vector<int> cells;
  for (int cell : model.order)
    if (in[cell])
      cells.push_back(cell);
  return cells;
}

void Model::evaluate_shift_constants() {
  Sequencer machine(*this);
  std::vector<Value> ports(design.ports.size());
  for (size_t port = 0; port < design.ports.size(); ++port)
    if (design.ports[port].input)
      ports[port] = port_value(int(port), Mode::Shift, 0);
  machine.set_ports(ports);
  machine.evaluate(order);
  shift_constant = machine.net;
}

} // namespace atpg
