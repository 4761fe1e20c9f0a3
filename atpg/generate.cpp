#include "generate.hpp"

#include "simulate.hpp"

#include <cadical.hpp>

#include <algorithm>
#include <random>
#include <unordered_map>

namespace atpg {

namespace {

constexpr int True = 1;
constexpr int False = -1;
constexpr int most_frames = most_pulses + 1;

// Three-valued signal as two literals, true when the signal is 1 and when it
// is 0. A two-valued signal has zero == -one, and an unknown one is false in
// both.
struct Sig {
  int one;
  int zero;
};

inline bool binary(Sig sig) { return sig.zero == -sig.one; }
inline Sig constant(bool value) { return value ? Sig{True, False} : Sig{False, True}; }
inline Sig unknown_sig() { return Sig{False, False}; }
inline Sig negate(Sig sig) { return Sig{sig.zero, sig.one}; }

struct Abort {};

class Cnf {
public:
  CaDiCaL::Solver solver;
  int vars = 1;

  Cnf() {
    solver.add(True);
    solver.add(0);
  }

  int fresh() { return ++vars; }

  void clause(std::initializer_list<int> literals) {
    for (int literal : literals)
      solver.add(literal);
    solver.add(0);
  }

  int conj(int a, int b) {
    if (a == False || b == False || a == -b)
      return False;
    if (a == True)
      return b;
    if (b == True || a == b)
      return a;
    if (a > b)
      std::swap(a, b);
    uint64_t key = uint64_t(uint32_t(a)) << 32 | uint32_t(b);
    auto found = ands_.find(key);
    if (found != ands_.end())
      return found->second;
    int v = fresh();
    clause({-v, a});
    clause({-v, b});
    clause({v, -a, -b});
    ands_[key] = v;
    return v;
  }

  int disj(int a, int b) { return -conj(-a, -b); }

  int exclusive(int a, int b) {
    if (a == False)
      return b;
    if (b == False)
      return a;
    if (a == True)
      return -b;
    if (b == True)
      return -a;
    if (a == b)
      return False;
    if (a == -b)
      return True;
    int v = fresh();
    clause({-v, a, b});
    clause({-v, -a, -b});
    clause({v, -a, b});
    clause({v, a, -b});
    return v;
  }

  Sig free_sig() {
    int v = fresh();
    return Sig{v, -v};
  }

  Sig both(Sig a, Sig b) {
    if (binary(a) && binary(b)) {
      int out = conj(a.one, b.one);
      return Sig{out, -out};
    }
    return Sig{conj(a.one, b.one), disj(a.zero, b.zero)};
  }

  Sig either(Sig a, Sig b) { return negate(both(negate(a), negate(b))); }

  Sig exclusive(Sig a, Sig b) {
    if (binary(a) && binary(b)) {
      int out = exclusive(a.one, b.one);
      return Sig{out, -out};
    }
    return Sig{disj(conj(a.one, b.zero), conj(a.zero, b.one)), disj(conj(a.one, b.one), conj(a.zero, b.zero))};
  }

  Sig choose(Sig select, Sig high, Sig low) {
    if (binary(select) && binary(high) && binary(low)) {
      int out = disj(conj(select.one, high.one), conj(select.zero, low.one));
      return Sig{out, -out};
    }
    return Sig{disj(disj(conj(select.one, high.one), conj(select.zero, low.one)), conj(high.one, low.one)),
               disj(disj(conj(select.one, high.zero), conj(select.zero, low.zero)), conj(high.zero, low.zero))};
  }

  // Unknown wherever the clock is, as Value's clocked()
  Sig clocked(Sig clock, Sig taken) {
    if (binary(clock))
      return taken;
    return Sig{conj(taken.one, disj(clock.one, clock.zero)), conj(taken.zero, disj(clock.one, clock.zero))};
  }

  // True when both signals are known and differ
  int differ(Sig good, Sig faulty) {
    if (binary(good) && binary(faulty))
      return exclusive(good.one, faulty.one);
    return disj(conj(good.one, faulty.zero), conj(good.zero, faulty.one));
  }

  void run(const Program &program, Sig *reg) {
    int target = program.inputs;
    for (const Step &step : program.steps) {
      Sig &out = reg[target++];
      switch (step.op) {
      case OpZero: out = constant(false); break;
      case OpOne: out = constant(true); break;
      case OpNot: out = negate(reg[step.left]); break;
      case OpAnd: out = both(reg[step.left], reg[step.right]); break;
      case OpOr: out = either(reg[step.left], reg[step.right]); break;
      case OpXor: out = exclusive(reg[step.left], reg[step.right]); break;
      case OpCopy: out = reg[step.left]; break;
      }
    }
  }

private:
  std::unordered_map<uint64_t, int> ands_;
};

} // namespace

struct Generator::Workspace {
  explicit Workspace(const Model &model) {
    for (int frame = 0; frame < most_frames; ++frame) {
      good[frame].assign(model.nets, unknown_sig());
      faulty[frame].assign(model.nets, unknown_sig());
      good_mark[frame].assign(model.nets, 0);
      faulty_mark[frame].assign(model.nets, 0);
      cone[frame].assign(model.design.cells.size(), 0);
      good_state[frame].assign(model.flops.size(), unknown_sig());
      faulty_state[frame].assign(model.flops.size(), unknown_sig());
      good_state_mark[frame].assign(model.flops.size(), 0);
      faulty_state_mark[frame].assign(model.flops.size(), 0);
      differs[frame].assign(model.flops.size(), 0);
      memory_differs[frame].assign(model.memories.size(), 0);
    }
    reached_mark.assign(model.design.cells.size(), 0);
    port.assign(model.design.ports.size(), unknown_sig());
    port_mark.assign(model.design.ports.size(), 0);
  }

  std::vector<Sig> good[most_frames], faulty[most_frames];
  std::vector<uint32_t> good_mark[most_frames], faulty_mark[most_frames], cone[most_frames];
  std::vector<Sig> good_state[most_frames], faulty_state[most_frames];
  std::vector<uint32_t> good_state_mark[most_frames], faulty_state_mark[most_frames], differs[most_frames];
  std::vector<uint32_t> memory_differs[most_frames];
  std::vector<uint32_t> reached_mark;
  std::vector<Sig> port;
  std::vector<uint32_t> port_mark;
  uint32_t stamp = 0;

  void next_stamp() {
    if (++stamp != 0)
      return;
    for (int frame = 0; frame < most_frames; ++frame) {
      std::fill(good_mark[frame].begin(), good_mark[frame].end(), 0);
      std::fill(faulty_mark[frame].begin(), faulty_mark[frame].end(), 0);
      std::fill(cone[frame].begin(), cone[frame].end(), 0);
      std::fill(good_state_mark[frame].begin(), good_state_mark[frame].end(), 0);
      std::fill(faulty_state_mark[frame].begin(), faulty_state_mark[frame].end(), 0);
      std::fill(differs[frame].begin(), differs[frame].end(), 0);
      std::fill(memory_differs[frame].begin(), memory_differs[frame].end(), 0);
    }
    std::fill(reached_mark.begin(), reached_mark.end(), 0);
    std::fill(port_mark.begin(), port_mark.end(), 0);
    stamp = 1;
  }
};

namespace {

// Reach of a fault in each frame
struct Cone {
  std::vector<int> cells;
  std::vector<int> flops;     // flop cells whose inputs it reaches
  std::vector<int> memories;  // memory cells whose inputs it reaches
  std::vector<int> outputs;   // output ports
};

class Encoder {
public:
  // Without a fault, only the good machine is encoded
  Encoder(const Model &model, Generator::Workspace &work, Cnf &cnf, Setting setting, int frames, const Fault *fault,
          const Cube *fixed, long budget)
      : model_(model), work_(work), cnf_(cnf), setting_(setting), frames_(frames), fault_(fault ? *fault : none_),
        faulty_cell_(fault ? fault->cell : -1), fixed_(fixed), budget_(budget) {
    work_.next_stamp();
    stamp_ = work_.stamp;
    if (fault) {
      const CellType &type = *model.design.cells[fault->cell].type;
      output_fault_ = type.output[fault->pin];
      forced_ = model.pin_is_clock(fault->cell, fault->pin) ? constant(false) : constant(fault->value != 0);
    }
    if (fixed) {
      fixed_state_.assign(model.scan_flops, -1);
      fixed_input_.assign(model.capture_inputs.size(), -1);
      for (auto [flop, value] : fixed->states)
        fixed_state_[flop] = value;
      for (auto [input, value] : fixed->inputs)
        fixed_input_[input] = value;
    }
    state_var_.assign(model.scan_flops, 0);
    input_var_.assign(model.capture_inputs.size(), 0);
    capture_index_.assign(model.design.ports.size(), -1);
    for (size_t index = 0; index < model.capture_inputs.size(); ++index)
      capture_index_[model.capture_inputs[index]] = int(index);
    cones_.resize(frames);
  }

  bool memory_free() const { return setting_ == Setting::Protocol || setting_ == Setting::Free; }
  bool nonscan_free() const { return setting_ != Setting::Real; }

  // Structural reach of the fault, frame by frame
  void find_cones() {
    for (int frame = 0; frame < frames_; ++frame) {
      Cone &cone = cones_[frame];
      std::vector<uint32_t> &in = work_.cone[frame];
      std::vector<int> heap;
      auto later = [&](int left, int right) { return model_.position[left] > model_.position[right]; };
      auto add_cell = [&](int cell) {
        if (in[cell] == stamp_)
          return;
        in[cell] = stamp_;
        heap.push_back(cell);
        std::push_heap(heap.begin(), heap.end(), later);
      };
      auto reach_flop = [&](int cell) {
        if (std::find(cone.flops.begin(), cone.flops.end(), cell) == cone.flops.end())
          cone.flops.push_back(cell);
      };
      auto reach_memory = [&](int cell) {
        if (std::find(cone.memories.begin(), cone.memories.end(), cell) == cone.memories.end())
          cone.memories.push_back(cell);
      };
      auto reach_net = [&](int net) {
        if (model_.output_port[net] >= 0)
          for (int port : model_.output_ports[net])
            cone.outputs.push_back(port);
        for (int k = model_.load_start[net]; k < model_.load_start[net + 1]; ++k) {
          auto [cell, pin] = model_.loads[k];
          Role kind = model_.role[cell];
          if (kind == Role::Memory) {
            reach_memory(cell);
          } else if (kind == Role::ScanFlop || kind == Role::Flop) {
            reach_flop(cell);
            if (model_.combinational_input[model_.pin_start[cell] + pin])
              add_cell(cell);
          } else {
            add_cell(cell);
          }
        }
      };

      // Seeds: the site, and the states and memories that differ already
      Role site_role = model_.role[fault_.cell];
      if (output_fault_ || site_role == Role::Logic || site_role == Role::ClockBuffer || site_role == Role::Gate) {
        add_cell(fault_.cell);
      } else if (site_role == Role::Memory) {
        reach_memory(fault_.cell);
      } else {
        reach_flop(fault_.cell);
        if (model_.combinational_input[model_.pin_start[fault_.cell] + fault_.pin])
          add_cell(fault_.cell);
      }
      if (frame > 0) {
        for (size_t flop = 0; flop < model_.flops.size(); ++flop)
          if (work_.differs[frame][flop] == stamp_)
            add_cell(model_.flops[flop]);
        for (size_t memory = 0; memory < model_.memories.size(); ++memory)
          if (work_.memory_differs[frame][memory] == stamp_)
            add_cell(model_.memories[memory]);
      }
      while (!heap.empty()) {
        std::pop_heap(heap.begin(), heap.end(), later);
        int cell = heap.back();
        heap.pop_back();
        cone.cells.push_back(cell);
        const Cell &item = model_.design.cells[cell];
        for (int pin : item.type->outputs) {
          int net = item.nets[pin];
          if (net >= 0)
            reach_net(net);
        }
      }

      // What differs in the next frame
      if (frame + 1 < most_frames) {
        for (size_t flop = 0; flop < model_.flops.size(); ++flop)
          if (work_.differs[frame][flop] == stamp_)
            work_.differs[frame + 1][flop] = stamp_;
        for (int cell : cone.flops)
          work_.differs[frame + 1][model_.state_of[cell]] = stamp_;
        for (size_t memory = 0; memory < model_.memories.size(); ++memory)
          if (work_.memory_differs[frame][memory] == stamp_)
            work_.memory_differs[frame + 1][memory] = stamp_;
        for (int cell : cone.memories)
          work_.memory_differs[frame + 1][model_.memory_of[cell]] = stamp_;
      }
    }
  }

  const std::vector<Cone> &cones() const { return cones_; }

  void spend() {
    if (++cells_ > budget_)
      throw Abort();
  }

  // Pins of the protocol
  int mode() {
    if (!mode_)
      mode_ = cnf_.fresh();
    return mode_;
  }

  Sig domain_sig(int domain) {
    if (domain_vars_.empty()) {
      int count = int(model_.domains.size());
      domain_vars_.assign(count, False);
      if (fixed_ && fixed_->domain >= 0) {
        domain_vars_[fixed_->domain] = True;
      } else if (count == 1) {
        domain_vars_[0] = True;
      } else {
        for (int index = 0; index < count; ++index)
          domain_vars_[index] = cnf_.fresh();
        for (int index = 0; index < count; ++index)
          cnf_.solver.add(domain_vars_[index]);
        cnf_.solver.add(0);
        for (int left = 0; left < count; ++left)
          for (int right = left + 1; right < count; ++right)
            cnf_.clause({-domain_vars_[left], -domain_vars_[right]});
      }
    }
    int literal = domain_vars_[domain];
    return Sig{literal, -literal};
  }

  Sig input_sig(int port) {
    int index = capture_index_[port];
    if (fixed_ && fixed_input_[index] >= 0)
      return constant(fixed_input_[index] != 0);
    if (!input_var_[index])
      input_var_[index] = cnf_.fresh();
    return Sig{input_var_[index], -input_var_[index]};
  }

  Sig port_sig(int port) {
    if (work_.port_mark[port] == stamp_)
      return work_.port[port];
    Sig sig;
    PortRole kind = model_.port_role[port];
    bool protocol = setting_ == Setting::Protocol || setting_ == Setting::ProtocolUnknownMemory;
    if (setting_ == Setting::Free) {
      sig = kind == PortRole::Reset || kind == PortRole::Capture ? input_sig(port) : cnf_.free_sig();
    } else {
      switch (kind) {
      case PortRole::Clock: {
        int domain = int(std::find(model_.domain_port.begin(), model_.domain_port.end(), port) - model_.domain_port.begin());
        sig = domain_sig(domain);
        if (protocol) {
          int pulse = cnf_.disj(mode(), sig.one);
          sig = Sig{pulse, -pulse};
        }
        break;
      }
      case PortRole::ScanIn:
        if (protocol) {
          int data = cnf_.conj(mode(), cnf_.fresh());
          sig = Sig{data, -data};
        } else {
          sig = constant(false);
        }
        break;
      case PortRole::ScanEnable:
        sig = protocol ? Sig{mode(), -mode()} : constant(false);
        break;
      case PortRole::TestMode:
        sig = constant(true);
        break;
      case PortRole::Reset:
        sig = input_sig(port);
        if (protocol) {
          int value = cnf_.disj(mode(), sig.one);
          sig = Sig{value, -value};
        }
        break;
      case PortRole::Capture:
        sig = input_sig(port);
        if (protocol) {
          int value = cnf_.conj(-mode(), sig.one);
          sig = Sig{value, -value};
        }
        break;
      default:
        sig = unknown_sig();
        break;
      }
    }
    work_.port[port] = sig;
    work_.port_mark[port] = stamp_;
    return sig;
  }

  Sig source(int net) {
    if (net == model_.design.constant[0])
      return constant(false);
    if (net == model_.design.constant[1])
      return constant(true);
    int port = model_.input_port[net];
    return port >= 0 ? port_sig(port) : unknown_sig();
  }

  // Good machine
  Sig good_state(int flop, int frame) {
    if (work_.good_state_mark[frame][flop] == stamp_)
      return work_.good_state[frame][flop];
    Sig sig;
    int cell = model_.flops[flop];
    bool scan = flop < model_.scan_flops;
    if (frame == 0) {
      if (scan) {
        if (fixed_ && fixed_state_[flop] >= 0) {
          sig = constant(fixed_state_[flop] != 0);
        } else {
          state_var_[flop] = cnf_.fresh();
          sig = Sig{state_var_[flop], -state_var_[flop]};
        }
      } else {
        sig = nonscan_free() ? cnf_.free_sig() : unknown_sig();
      }
    } else if (!scan && nonscan_free()) {
      sig = cnf_.free_sig();
    } else {
      Sig reg[256];
      gather(cell, frame - 1, false, reg);
      sig = capture(cell, reg, good_state(flop, frame - 1));
    }
    work_.good_state[frame][flop] = sig;
    work_.good_state_mark[frame][flop] = stamp_;
    return sig;
  }

  Sig good_net(int net, int frame) {
    if (work_.good_mark[frame][net] == stamp_)
      return work_.good[frame][net];
    int cell = model_.driver_cell[net];
    if (cell < 0) {
      Sig sig = source(net);
      work_.good[frame][net] = sig;
      work_.good_mark[frame][net] = stamp_;
      return sig;
    }
    encode_cell(cell, frame, false);
    return work_.good[frame][net];
  }

  // Faulty machine: cells of the frame's cone, in order
  Sig faulty_net(int net, int frame) {
    if (work_.faulty_mark[frame][net] == stamp_)
      return work_.faulty[frame][net];
    return good_net(net, frame);
  }

  Sig faulty_state(int flop, int frame) {
    if (frame == 0 || work_.differs[frame][flop] != stamp_)
      return good_state(flop, frame);
    if (work_.faulty_state_mark[frame][flop] == stamp_)
      return work_.faulty_state[frame][flop];
    int cell = model_.flops[flop];
    Sig sig;
    if (flop >= model_.scan_flops && nonscan_free()) {
      sig = good_state(flop, frame);
    } else {
      Sig reg[256];
      gather(cell, frame - 1, true, reg);
      sig = capture(cell, reg, faulty_state(flop, frame - 1));
    }
    work_.faulty_state[frame][flop] = sig;
    work_.faulty_state_mark[frame][flop] = stamp_;
    return sig;
  }

  void encode_faulty() {
    for (int frame = 0; frame < frames_; ++frame)
      for (int cell : cones_[frame].cells)
        encode_cell(cell, frame, true);
  }

  // Input signals of a cell, the stuck pin forced in the faulty machine
  void gather(int cell, int frame, bool faulty, Sig *reg) {
    const Cell &item = model_.design.cells[cell];
    const CellType &type = *item.type;
    for (size_t slot = 0; slot < type.inputs.size(); ++slot) {
      int pin = type.inputs[slot];
      int net = item.nets[pin];
      if (faulty && cell == faulty_cell_ && !output_fault_ && pin == fault_.pin)
        reg[slot] = forced_;
      else if (net < 0)
        reg[slot] = unknown_sig();
      else
        reg[slot] = faulty ? faulty_net(net, frame) : good_net(net, frame);
    }
  }

  void gather_combinational(int cell, int frame, bool faulty, Sig *reg) {
    const Cell &item = model_.design.cells[cell];
    const CellType &type = *item.type;
    for (size_t slot = 0; slot < type.inputs.size(); ++slot) {
      int pin = type.inputs[slot];
      int net = item.nets[pin];
      if (faulty && cell == faulty_cell_ && !output_fault_ && pin == fault_.pin)
        reg[slot] = forced_;
      else if (net < 0 || !model_.combinational_input[model_.pin_start[cell] + pin])
        reg[slot] = unknown_sig();
      else
        reg[slot] = faulty ? faulty_net(net, frame) : good_net(net, frame);
    }
  }

  void asynchronous(const CellType &type, Sig *reg, Sig state, Sig &out, Sig &complement) {
    if (!type.has_clear && !type.has_preset) {
      out = state;
      complement = negate(state);
      return;
    }
    cnf_.run(type.asynchronous, reg);
    Sig clear = type.has_clear ? reg[type.asynchronous.results[0]] : constant(false);
    Sig preset = type.has_preset ? reg[type.asynchronous.results[type.has_clear ? 1 : 0]] : constant(false);
    out = cnf_.choose(clear, cnf_.choose(preset, constant(type.clear_preset_state != 0), constant(false)),
                      cnf_.choose(preset, constant(true), state));
    complement = cnf_.choose(cnf_.both(clear, preset), constant(type.clear_preset_complement != 0), negate(out));
  }

  Sig capture(int cell, Sig *reg, Sig state) {
    spend();
    const CellType &type = *model_.design.cells[cell].type;
    Sig held, complement;
    asynchronous(type, reg, state, held, complement);
    cnf_.run(type.next, reg);
    Sig next = reg[type.next.results[0]];
    Sig pulse = reg[type.input_slot[type.clock_pin]];
    Sig taken = cnf_.clocked(pulse, cnf_.choose(pulse, next, held));
    Sig out;
    asynchronous(type, reg, taken, out, complement);
    return out;
  }

  void encode_cell(int cell, int frame, bool faulty) {
    spend();
    const Cell &item = model_.design.cells[cell];
    const CellType &type = *item.type;
    Sig reg[256];
    std::vector<Sig> out(type.outputs.size());
    Role kind = model_.role[cell];
    if (kind == Role::Memory) {
      const std::vector<Sig> &read = memory_read(model_.memory_of[cell], frame, faulty);
      for (size_t bit = 0; bit < type.read_data.size(); ++bit)
        out[type.output_slot[type.read_data[bit]]] = read[bit];
    } else {
      gather_combinational(cell, frame, faulty, reg);
      switch (kind) {
      case Role::Logic:
        cnf_.run(type.function, reg);
        for (size_t k = 0; k < type.outputs.size(); ++k)
          out[k] = reg[type.function.results[k]];
        break;
      case Role::ClockBuffer:
        out[0] = reg[0];
        break;
      case Role::Gate:
        cnf_.run(type.latch, reg);
        out[0] = cnf_.clocked(reg[type.input_slot[type.clock_pin]],
                              cnf_.both(reg[type.input_slot[type.clock_pin]], reg[type.latch.results[0]]));
        break;
      default: {
        int flop = model_.state_of[cell];
        Sig state = faulty ? faulty_state(flop, frame) : good_state(flop, frame);
        int count = int(type.inputs.size());
        if (flop >= model_.scan_flops && nonscan_free()) {
          reg[count] = state;
          reg[count + 1] = negate(state);
        } else {
          asynchronous(type, reg, state, reg[count], reg[count + 1]);
        }
        cnf_.run(type.function, reg);
        for (size_t k = 0; k < type.outputs.size(); ++k)
          out[k] = reg[type.function.results[k]];
        break;
      }
      }
    }
    std::vector<Sig> &target = faulty ? work_.faulty[frame] : work_.good[frame];
    std::vector<uint32_t> &mark = faulty ? work_.faulty_mark[frame] : work_.good_mark[frame];
    for (size_t k = 0; k < type.outputs.size(); ++k) {
      int net = item.nets[type.outputs[k]];
      if (net < 0)
        continue;
      bool stuck = faulty && cell == faulty_cell_ && output_fault_ && type.outputs[k] == fault_.pin;
      target[net] = stuck ? forced_ : out[k];
      mark[net] = stamp_;
    }
  }

  // Memory outputs during a frame: unknown in the first, then what the pulse
  // before it read
  const std::vector<Sig> &memory_read(int memory, int frame, bool faulty) {
    bool differs = faulty && work_.memory_differs[frame][memory] == stamp_;
    if (faulty && !differs)
      return memory_read(memory, frame, false);
    int key = (frame * int(model_.memories.size()) + memory) * 2 + (faulty ? 1 : 0);
    auto found = reads_.find(key);
    if (found != reads_.end())
      return found->second;
    const CellType &type = *model_.design.cells[model_.memories[memory]].type;
    std::vector<Sig> read(type.width, unknown_sig());
    if (memory_free()) {
      for (Sig &bit : read)
        bit = cnf_.free_sig();
    } else if (frame > 0) {
      int pulse = frame - 1;
      std::vector<std::vector<Sig>> inputs(frame);
      for (int earlier = 0; earlier < frame; ++earlier) {
        inputs[earlier].resize(type.inputs.size());
        gather(model_.memories[memory], earlier, faulty, inputs[earlier].data());
      }
      auto pin = [&](int at, int pin_index) { return inputs[at][type.input_slot[pin_index]]; };
      int bits = int(type.address.size());
      std::vector<Sig> old(type.width, unknown_sig());
      for (int write = 0; write < pulse; ++write) {
        Sig writes = cnf_.both(cnf_.both(pin(write, type.clock), pin(write, type.chip_enable)),
                               pin(write, type.write_enable));
        Sig equal = constant(true);
        for (int bit = 0; bit < bits; ++bit)
          equal = cnf_.both(equal, negate(cnf_.exclusive(pin(write, type.address[bit]), pin(pulse, type.address[bit]))));
        Sig hit = cnf_.both(writes, equal);
        for (int bit = 0; bit < type.width; ++bit) {
          Sig data = pin(write, type.write_data[bit]);
          old[bit] = Sig{cnf_.disj(cnf_.conj(hit.one, data.one), cnf_.conj(hit.zero, old[bit].one)),
                         cnf_.disj(cnf_.conj(hit.one, data.zero), cnf_.conj(hit.zero, old[bit].zero))};
        }
      }
      Sig clock = pin(pulse, type.clock);
      Sig enable = pin(pulse, type.chip_enable);
      const std::vector<Sig> &before = memory_read(memory, pulse, faulty);
      for (int bit = 0; bit < type.width; ++bit) {
        Sig fresh{cnf_.conj(enable.one, old[bit].one), cnf_.conj(enable.one, old[bit].zero)};
        read[bit] = cnf_.clocked(clock, cnf_.choose(clock, fresh, before[bit]));
      }
    }
    return reads_.emplace(key, std::move(read)).first->second;
  }

  std::vector<int> observations() {
    std::vector<int> found;
    const Cone &first = cones_[0];
    bool protocol = setting_ == Setting::Protocol || setting_ == Setting::ProtocolUnknownMemory;
    for (int port : first.outputs) {
      int net = model_.design.ports[port].net;
      bool scan_out = model_.port_role[port] == PortRole::ScanOut;
      int difference = cnf_.differ(good_net(net, 0), faulty_net(net, 0));
      if (setting_ == Setting::Free)
        found.push_back(difference);
      else if (protocol)
        found.push_back(cnf_.conj(difference, scan_out ? mode() : -mode()));
      else if (!scan_out)
        found.push_back(difference);
    }
    for (int flop = 0; flop < model_.scan_flops; ++flop)
      if (work_.differs[frames_][flop] == stamp_)
        found.push_back(cnf_.differ(good_state(flop, frames_), faulty_state(flop, frames_)));
    if (setting_ != Setting::Real) {
      auto pins_differ = [&](int cell) {
        const CellType &type = *model_.design.cells[cell].type;
        Sig good[256], faulty[256];
        gather(cell, 0, false, good);
        gather(cell, 0, true, faulty);
        for (size_t slot = 0; slot < type.inputs.size(); ++slot)
          found.push_back(cnf_.differ(good[slot], faulty[slot]));
      };
      for (int cell : first.flops)
        if (model_.role[cell] == Role::Flop)
          pins_differ(cell);
      if (setting_ != Setting::ProtocolUnknownMemory)
        for (int cell : first.memories)
          pins_differ(cell);
    }
    found.erase(std::remove(found.begin(), found.end(), False), found.end());
    return found;
  }

  void extract(Cube &cube) {
    cube.states.clear();
    cube.inputs.clear();
    for (int flop = 0; flop < model_.scan_flops; ++flop) {
      if (state_var_[flop])
        cube.states.push_back({flop, cnf_.solver.val(state_var_[flop]) > 0});
      else if (fixed_ && fixed_state_[flop] >= 0)
        cube.states.push_back({flop, fixed_state_[flop] != 0});
    }
    for (size_t index = 0; index < input_var_.size(); ++index) {
      if (input_var_[index])
        cube.inputs.push_back({int(index), cnf_.solver.val(input_var_[index]) > 0});
      else if (fixed_ && fixed_input_[index] >= 0)
        cube.inputs.push_back({int(index), fixed_input_[index] != 0});
    }
    cube.domain = fixed_ ? fixed_->domain : -1;
    for (size_t domain = 0; domain < domain_vars_.size(); ++domain) {
      int literal = domain_vars_[domain];
      if (literal == True || (literal != False && cnf_.solver.val(literal) > 0))
        cube.domain = int(domain);
    }
    if (cube.domain < 0)
      cube.domain = 0;
  }

  // Whether an SRAM gives known read data in a frame after the second, which
  // only a word written earlier in the capture can give
  int read_known(int memory) {
    int known = False;
    for (int frame = 2; frame < frames_; ++frame) {
      const std::vector<Sig> &read = memory_read(memory, frame, false);
      known = cnf_.disj(known, cnf_.disj(read[0].one, read[0].zero));
    }
    return known;
  }

  void random_phases(std::mt19937_64 &random) {
    for (int var : state_var_)
      if (var)
        cnf_.solver.phase(random() & 1 ? var : -var);
    for (int var : input_var_)
      if (var)
        cnf_.solver.phase(random() & 1 ? var : -var);
  }

  Sig site_value() {
    const Cell &site = model_.design.cells[fault_.cell];
    int net = site.nets[fault_.pin];
    return net < 0 ? unknown_sig() : good_net(net, 0);
  }

private:
  const Model &model_;
  Generator::Workspace &work_;
  Cnf &cnf_;
  Setting setting_;
  int frames_;
  Fault none_{-1, -1, 0};
  const Fault &fault_;
  int faulty_cell_;
  const Cube *fixed_;
  long budget_;
  long cells_ = 0;
  uint32_t stamp_ = 0;
  bool output_fault_ = false;
  Sig forced_;
  int mode_ = 0;
  std::vector<int> domain_vars_;
  std::vector<int> fixed_state_, fixed_input_;
  std::vector<int> state_var_, input_var_;
  std::vector<int> capture_index_;
  std::vector<Cone> cones_;
  std::unordered_map<int, std::vector<Sig>> reads_;
};

int solve(Cnf &cnf, const Budget &budget) {
  cnf.solver.limit("conflicts", int(std::min<long>(budget.conflicts, 2000000000L)));
  return cnf.solver.solve();
}

} // namespace

Generator::Generator(const Model &model, const Budget &budget)
    : model_(model), budget_(budget), work_(new Workspace(model)) {}

Generator::~Generator() { delete work_; }

Outcome Generator::search(const Fault &fault, Setting setting, int pulses, const Cube *fixed, Cube *result) {
  int frames = setting == Setting::Real ? pulses : 1;
  if (frames < 1 || frames >= most_frames)
    throw Error("capture of " + std::to_string(pulses) + " pulses is not modelled");
  try {
    Cnf cnf;
    Encoder encoder(model_, *work_, cnf, setting, frames, &fault, fixed, budget_.cells);
    encoder.find_cones();
    encoder.encode_faulty();
    std::vector<int> observed = encoder.observations();
    if (observed.empty())
      return Outcome::Proved;
    for (int literal : observed)
      cnf.solver.add(literal);
    cnf.solver.add(0);
    int status = solve(cnf, budget_);
    ++solved;
    if (status == 10) {
      if (result) {
        encoder.extract(*result);
        result->pulses = pulses;
      }
      return Outcome::Found;
    }
    if (status == 20)
      return Outcome::Proved;
    ++aborted;
    return Outcome::Aborted;
  } catch (const Abort &) {
    ++aborted;
    return Outcome::Aborted;
  }
}

bool Generator::unobservable(const Fault &fault) {
  Cnf cnf;
  Encoder encoder(model_, *work_, cnf, Setting::Free, 1, &fault, nullptr, budget_.cells);
  encoder.find_cones();
  const auto &cone = encoder.cones()[0];
  return cone.flops.empty() && cone.memories.empty() && cone.outputs.empty();
}

Outcome Generator::justify_reads(const std::vector<int> &memories, int pulses, const std::vector<uint64_t> &seeds,
                                 std::vector<Cube> &results, std::vector<int> &reads) {
  results.clear();
  reads.clear();
  try {
    Cnf cnf;
    Encoder encoder(model_, *work_, cnf, Setting::Real, pulses, nullptr, nullptr, budget_.cells);
    std::vector<std::pair<int, int>> wanted;
    for (int memory : memories) {
      int known = encoder.read_known(memory);
      if (known != False)
        wanted.push_back({memory, known});
    }

    // One encoding serves every seed. Reads that cannot hold together are
    // dropped by the solver's core and stay dropped for the later seeds; the
    // first SRAM of the list goes only when it cannot read on its own.
    int focus = memories.empty() ? -1 : memories[0];
    bool stopped = false;
    for (size_t index = 0; index < seeds.size() && !stopped && !wanted.empty(); ++index) {
      std::mt19937_64 random(seeds[index]);
      encoder.random_phases(random);
      while (!wanted.empty()) {
        for (auto [memory, literal] : wanted)
          if (literal != True)
            cnf.solver.assume(literal);
        int status = solve(cnf, budget_);
        ++solved;
        if (status == 10) {
          Cube result;
          encoder.extract(result);
          result.pulses = pulses;
          results.push_back(result);
          break;
        }
        if (status != 20) {
          ++aborted;
          stopped = true;
          break;
        }
        std::vector<std::pair<int, int>> kept;
        int failed = 0;
        bool focus_failed = false;
        for (auto [memory, literal] : wanted) {
          bool in_core = literal != True && cnf.solver.failed(literal);
          failed += in_core;
          focus_failed = focus_failed || (in_core && memory == focus);
          if (!in_core)
            kept.push_back({memory, literal});
        }
        if (!failed) {
          stopped = true;
          break;
        }
        if (focus_failed && failed > 1)
          for (auto item : wanted)
            if (item.first == focus)
              kept.insert(kept.begin(), item);
        wanted = kept;
      }
    }
    for (auto [memory, literal] : wanted)
      reads.push_back(memory);
    if (!results.empty())
      return Outcome::Found;
    return stopped && wanted.size() ? Outcome::Aborted : Outcome::Proved;
  } catch (const Abort &) {
    ++aborted;
    return Outcome::Aborted;
  }
}

Outcome Generator::excitable(const Fault &fault) {
  try {
    Cnf cnf;
    Encoder encoder(model_, *work_, cnf, Setting::Free, 1, &fault, nullptr, budget_.cells);
    Sig site = encoder.site_value();
    bool clock = model_.pin_is_clock(fault.cell, fault.pin);
    int literal = clock ? site.one : fault.value ? site.zero : site.one;
    if (literal == False)
      return Outcome::Proved;
    if (literal == True)
      return Outcome::Found;
    cnf.solver.add(literal);
    cnf.solver.add(0);
    int status = solve(cnf, budget_);
    if (status == 10)
      return Outcome::Found;
    if (status == 20)
      return Outcome::Proved;
    return Outcome::Aborted;
  } catch (const Abort &) {
    return Outcome::Aborted;
  }
}

} // namespace atpg
