#include "engine.hpp"

#include "parallel.hpp"

#include <algorithm>
#include <chrono>
#include <cstdio>
#include <fstream>
#include <sstream>
#include <iostream>
#include <map>
#include <tuple>

namespace atpg {

namespace {

using Clock = std::chrono::steady_clock;

double since(Clock::time_point start) { return std::chrono::duration<double>(Clock::now() - start).count(); }

char bit_char(Value value, int lane) {
  if (value.one >> lane & 1)
    return '1';
  if (value.zero >> lane & 1)
    return '0';
  return 'x';
}

const Clock::time_point started = Clock::now();

void progress(const std::string &text) {
  char stamp[32];
  std::snprintf(stamp, sizeof stamp, "%7.1f s ", since(started));
  std::cerr << "atpg: " << stamp << text << std::endl;
}

// Bit of the flush pattern 0011 repeated
inline uint8_t flush_bit(int bit) { return uint8_t(bit >> 1 & 1); }

template <typename Bit> Value lanes_of(const std::vector<const Pattern *> &lanes, Bit bit) {
  if (lanes.size() == 1)
    return known(bit(*lanes[0]));
  Value value{0, 0};
  for (size_t lane = 0; lane < lanes.size(); ++lane) {
    if (bit(*lanes[lane]))
      value.one |= uint64_t(1) << lane;
    else
      value.zero |= uint64_t(1) << lane;
  }
  return value;
}

} // namespace

Engine::Engine(Model &model, const Options &options) : model_(model), options_(options), random_(options.seed) {
  status_.assign(model.faults.size(), 0);
  confirm_tries_.assign(model.faults.size(), 0);
  activated_.resize(model.faults.size());
  for (int thread = 0; thread < options.threads; ++thread) {
    generators_.emplace_back(new Generator(model, options.budget));
    simulators_.emplace_back(new PatternSimulator(model));
    sequencers_.emplace_back(new Sequencer(model));
  }
  core_ = shift_core(model);
  for (size_t index = 0; index < model.memories.size(); ++index)
    if (model.design.cells[model.memories[index]].block == 0)
      own_memories_.push_back(int(index));
  unsatisfied_reads.assign(model.memories.size(), 0);
  satisfied_reads.assign(model.memories.size(), 0);
  touched_.resize(model.faults.size());
  for (size_t chain = 0; chain < model.chains.size(); ++chain) {
    std::vector<uint8_t> in = chain_core(model, int(chain));
    std::vector<int> cells;
    for (int cell : model.order)
      if (in[cell])
        cells.push_back(cell);
    chain_cells_.push_back(cells);
  }
}

int Engine::note(const std::string &text) {
  for (size_t index = 0; index < note_text.size(); ++index)
    if (note_text[index] == text)
      return int(index) + 1;
  note_text.push_back(text);
  return int(note_text.size());
}

uint8_t Engine::load_bit(const Pattern &pattern, const Chain &chain, int bit) const {
  int length = int(chain.flops.size());
  if (pattern.chain_test)
    return flush_bit(bit);
  int position = length - 1 - bit;
  return uint8_t(pattern.state[model_.state_of[chain.flops[position]]] ^ chain.load_invert[position]);
}

std::vector<Value> Engine::frame_ports(const std::vector<const Pattern *> &lanes, Mode mode, int frame) const {
  std::vector<Value> ports(model_.design.ports.size(), unknown());
  std::vector<int> capture_index(model_.design.ports.size(), -1);
  for (size_t index = 0; index < model_.capture_inputs.size(); ++index)
    capture_index[model_.capture_inputs[index]] = int(index);
  for (size_t port = 0; port < ports.size(); ++port) {
    if (!model_.design.ports[port].input)
      continue;
    PortRole kind = model_.port_role[port];
    if (mode == Mode::Capture && kind == PortRole::Clock) {
      int domain = int(std::find(model_.domain_port.begin(), model_.domain_port.end(), int(port)) -
                       model_.domain_port.begin());
      ports[port] = lanes_of(lanes, [&](const Pattern &pattern) {
        return pattern.domain == domain && frame < pattern.pulses;
      });
    } else if (mode == Mode::Capture && (kind == PortRole::Reset || kind == PortRole::Capture)) {
      int index = capture_index[port];
      ports[port] = lanes_of(lanes, [&](const Pattern &pattern) { return pattern.inputs[index] != 0; });
    } else {
      ports[port] = model_.port_value(int(port), mode, 0);
    }
  }
  return ports;
}

Response Engine::play(Sequencer &machine, const std::vector<const Pattern *> &lanes, const std::vector<int> &shift_list,
                      const std::vector<int> *shift_flops, const std::vector<Value> *initial,
                      const std::function<void(int, const Sequencer &)> &observe) {
  Response response;
  machine.reset();
  if (initial)
    machine.state = *initial;
  int cycles = model_.shift_cycles;
  machine.memories_modelled = false;
  std::vector<Value> ports = frame_ports(lanes, Mode::Shift, 0);
  for (int cycle = 0; cycle < cycles; ++cycle) {
    for (const Chain &chain : model_.chains) {
      int filler = cycles - int(chain.flops.size());
      ports[chain.in_port] =
          cycle < filler ? known(false)
                         : lanes_of(lanes, [&](const Pattern &pattern) { return load_bit(pattern, chain, cycle - filler) != 0; });
    }
    machine.set_ports(ports);
    machine.evaluate(shift_list);
    machine.clock(shift_flops);
  }

  int pulses = 0;
  for (const Pattern *pattern : lanes)
    pulses = std::max(pulses, pattern->chain_test ? 0 : pattern->pulses);
  if (pulses > 0) {
    for (size_t index = 0; index < machine.memory.size(); ++index)
      machine.memory[index].clear(model_.design.cells[model_.memories[index]].type->width);
    machine.memories_modelled = true;
    machine.clear_nets();
    for (int pulse = 0; pulse < pulses; ++pulse) {
      machine.set_ports(frame_ports(lanes, Mode::Capture, pulse));
      machine.evaluate(model_.order);
      if (pulse == 0)
        for (int port : model_.compared_outputs)
          response.outputs.push_back(machine.net[model_.design.ports[port].net]);
      if (observe)
        observe(pulse, machine);
      machine.clock();
    }
    if (observe) {
      machine.evaluate(model_.order);
      observe(pulses, machine);
    }
  }
  response.state.assign(machine.state.begin(), machine.state.begin() + model_.scan_flops);

  machine.memories_modelled = false;
  machine.clear_nets();
  ports = frame_ports(lanes, Mode::Shift, 0);
  response.samples.resize(model_.chains.size());
  machine.set_ports(ports);
  for (int cycle = 0; cycle < cycles; ++cycle) {
    machine.evaluate(shift_list);
    for (size_t index = 0; index < model_.chains.size(); ++index) {
      const Chain &chain = model_.chains[index];
      if (cycle < int(chain.flops.size()))
        response.samples[index].push_back(machine.net[model_.design.ports[chain.out_port].net]);
    }
    machine.clock(shift_flops);
  }
  return response;
}

// Faults of the list that the pattern detects, 64 machines at a time.
// A fault that stops clocks, or sits on a scan flop's own pin, can leave
// flops at their unknown power-up state, which a three-valued shift cannot
// tell from the good values. With `resolve` such a machine runs twice and the
// fault counts only where both runs show it. For a stopped clock every flop
// starts at 0, then at 1, and the fault must show in one chain: a flop that
// never takes its scan input passes one constant down its chain, so each
// chain's samples depend on one unknown state alone. For a flop's own pin
// only that flop starts at 0, then at 1, and every other flop stays unknown.
std::vector<uint64_t> Engine::fault_groups(const Pattern &pattern, const std::vector<int> &faults, bool resolve) {
  std::vector<int> core_list = shift_cells(model_, core_, {});
  Response good = play(*sequencers_[0], {&pattern}, core_list);
  int groups = int((faults.size() + 63) / 64);
  std::vector<uint64_t> found(groups, 0);
  parallel(groups, options_.threads, [&](int group, int thread) {
    Sequencer &machine = *sequencers_[thread];
    std::vector<const Fault *> members;
    std::vector<int> activated, chains;
    uint64_t stopped_clocks = 0;
    for (size_t index = size_t(group) * 64; index < faults.size() && index < size_t(group + 1) * 64; ++index) {
      const Fault &fault = model_.faults[faults[index]];
      if (model_.pin_is_clock(fault.cell, fault.pin))
        stopped_clocks |= uint64_t(1) << members.size();
      members.push_back(&fault);
      activated.insert(activated.end(), activated_[faults[index]].begin(), activated_[faults[index]].end());
      chains.insert(chains.end(), touched_[faults[index]].begin(), touched_[faults[index]].end());
    }
    std::sort(activated.begin(), activated.end());
    activated.erase(std::unique(activated.begin(), activated.end()), activated.end());
    std::sort(chains.begin(), chains.end());
    chains.erase(std::unique(chains.begin(), chains.end()), chains.end());

    // Only the chains that the faults reach shift, unless they reach logic
    std::vector<int> cells;
    bool every_chain = !activated.empty() || chains.empty() || chains[0] < 0;
    if (every_chain) {
      cells = shift_cells(model_, core_, activated);
    } else {
      for (int chain : chains)
        cells.insert(cells.end(), chain_cells_[chain].begin(), chain_cells_[chain].end());
      std::sort(cells.begin(), cells.end(), [&](int left, int right) { return model_.position[left] < model_.position[right]; });
      cells.erase(std::unique(cells.begin(), cells.end()), cells.end());
    }
    std::vector<int> flops;
    for (int cell : cells)
      if (model_.state_of[cell] >= 0)
        flops.push_back(model_.state_of[cell]);
    const std::vector<int> *shift_flops = every_chain ? nullptr : &flops;

    machine.inject(members);
    uint64_t hit = 0;
    if (resolve) {
      std::vector<Value> low(model_.flops.size(), Value{0, stopped_clocks});
      std::vector<Value> high(model_.flops.size(), Value{stopped_clocks, 0});
      for (size_t lane = 0; lane < members.size(); ++lane) {
        int flop = model_.state_of[members[lane]->cell];
        if (!(stopped_clocks >> lane & 1) && flop >= 0) {
          low[flop].zero |= uint64_t(1) << lane;
          high[flop].one |= uint64_t(1) << lane;
        }
      }
      Response from_low = play(machine, {&pattern}, cells, shift_flops, &low);
      Response from_high = play(machine, {&pattern}, cells, shift_flops, &high);
      uint64_t any_low = 0, any_high = 0;
      for (size_t chain = 0; chain < good.samples.size(); ++chain) {
        uint64_t low_hit = 0, high_hit = 0;
        for (size_t sample = 0; sample < good.samples[chain].size(); ++sample) {
          low_hit |= differ(good.samples[chain][sample], from_low.samples[chain][sample]);
          high_hit |= differ(good.samples[chain][sample], from_high.samples[chain][sample]);
        }
        hit |= low_hit & high_hit & stopped_clocks;
        any_low |= low_hit;
        any_high |= high_hit;
      }
      hit |= any_low & any_high & ~stopped_clocks;
    } else {
      Response faulty = play(machine, {&pattern}, cells, shift_flops);
      for (size_t output = 0; output < good.outputs.size(); ++output)
        hit |= differ(good.outputs[output], faulty.outputs[output]);
      for (size_t chain = 0; chain < good.samples.size(); ++chain)
        for (size_t sample = 0; sample < good.samples[chain].size(); ++sample)
          hit |= differ(good.samples[chain][sample], faulty.samples[chain][sample]);
    }
    machine.clear_injections();
    uint64_t used = members.size() == 64 ? all_bits : (uint64_t(1) << members.size()) - 1;
    found[group] = hit & used;
  });
  std::vector<uint64_t> result(faults.size(), 0);
  for (size_t index = 0; index < faults.size(); ++index)
    result[index] = found[index / 64] >> (index % 64) & 1;
  return result;
}

void Engine::chain_test() {
  auto start = Clock::now();
  Pattern flush;
  flush.chain_test = true;
  flush.pulses = 0;
  flush.origin = Origin::Chain;
  std::vector<int> core_list = shift_cells(model_, core_, {});
  Response good = play(*sequencers_[0], {&flush}, core_list);

  // The flush must come out as the traced chains predict
  for (size_t index = 0; index < model_.chains.size(); ++index) {
    const Chain &chain = model_.chains[index];
    int length = int(chain.flops.size());
    std::string samples;
    for (int sample = 0; sample < length; ++sample) {
      int position = length - 1 - sample;
      int expected = flush_bit(sample) ^ chain.load_invert[position] ^ chain.unload_invert[position];
      char seen = bit_char(good.samples[index][sample], 0);
      if (seen != char('0' + expected))
        throw Error("the flush through the chain from " + model_.design.ports[chain.in_port].name + " gives " + seen +
                    " at sample " + std::to_string(sample) + " where the traced chain predicts " +
                    std::to_string(expected));
      samples += seen;
    }
    flush.samples.push_back(samples);
  }

  // Faults that can change what the shift moves
  int count = int(model_.faults.size());
  parallel(count, options_.threads, [&](int index, int) {
    Fault &fault = model_.faults[index];
    fault.sensitive = shift_reach(model_, fault, activated_[index], touched_[index]);
  });
  std::vector<int> candidates;
  for (int index = 0; index < count; ++index)
    if (model_.faults[index].sensitive)
      candidates.push_back(index);
  auto place = [&](int index) {
    const std::vector<int> &more = activated_[index];
    const std::vector<int> &chains = touched_[index];
    int first = more.empty() ? model_.position[model_.faults[index].cell] : model_.position[more[0]];
    return std::make_tuple(more.empty() ? 0 : 1, chains.empty() ? -1 : chains[0], int(chains.size()), first);
  };
  std::stable_sort(candidates.begin(), candidates.end(), [&](int left, int right) { return place(left) < place(right); });
  progress("chain test: " + std::to_string(candidates.size()) + " of " + std::to_string(count) +
           " faults can act on the shift");
  std::vector<int> clocks, others;
  for (int index : candidates) {
    const Fault &fault = model_.faults[index];
    bool own_pin = model_.role[fault.cell] == Role::ScanFlop && !model_.design.cells[fault.cell].type->output[fault.pin];
    (model_.pin_is_clock(fault.cell, fault.pin) || own_pin ? clocks : others).push_back(index);
  }
  std::vector<uint64_t> hits = fault_groups(flush, others);
  std::vector<uint64_t> clock_hits = fault_groups(flush, clocks, true);
  candidates = others;
  candidates.insert(candidates.end(), clocks.begin(), clocks.end());
  hits.insert(hits.end(), clock_hits.begin(), clock_hits.end());
  long detected = 0;
  for (size_t index = 0; index < candidates.size(); ++index) {
    if (hits[index]) {
      model_.faults[candidates[index]].result = DC;
      model_.faults[candidates[index]].pattern = 0;
      ++detected;
    }
  }
  if (getenv("ATPG_DUMP")) {
    FILE *dump = fopen(getenv("ATPG_DUMP"), "w");
    for (size_t index = 0; index < candidates.size(); ++index)
      if (!hits[index])
        fprintf(dump, "%s %d %zu\n", model_.fault_name(model_.faults[candidates[index]]).c_str(), model_.faults[candidates[index]].value, activated_[candidates[index]].size());
    fclose(dump);
  }
  flush.detected = int(detected);
  patterns.push_back(flush);
  phases.push_back({"chain test", since(start), 1, detected});
  progress("chain test: " + std::to_string(detected) + " detected");
}

Pattern Engine::random_pattern() {
  Pattern pattern;
  pattern.state.resize(model_.scan_flops);
  for (auto &bit : pattern.state)
    bit = uint8_t(random_() & 1);
  pattern.inputs.resize(model_.capture_inputs.size());
  for (size_t index = 0; index < pattern.inputs.size(); ++index) {
    bool reset = model_.port_role[model_.capture_inputs[index]] == PortRole::Reset;
    pattern.inputs[index] = reset ? uint8_t((random_() & 7) != 0) : uint8_t(random_() & 1);
  }
  int domains = int(model_.domains.size());
  pattern.domain = 0;
  if (domains > 1) {
    std::vector<int> weight(domains, 0);
    for (int flop = 0; flop < model_.scan_flops; ++flop)
      ++weight[model_.flop_domain[flop]];
    int total = 0;
    for (int &item : weight) {
      item = std::max(item, model_.scan_flops / 8 + 1);
      total += item;
    }
    int draw = int(random_() % uint64_t(total));
    while (draw >= weight[pattern.domain])
      draw -= weight[pattern.domain++];
  }
  return pattern;
}

void Engine::fill(Pattern &pattern, const Cube &cube) {
  pattern = random_pattern();
  pattern.domain = cube.domain;
  pattern.pulses = cube.pulses;
  for (auto [flop, value] : cube.states)
    pattern.state[flop] = value;
  for (auto [input, value] : cube.inputs)
    pattern.inputs[input] = value;
}

void Engine::keep(std::vector<Pattern> &batch, std::vector<std::pair<int, int>> &credits, Class result) {
  std::vector<int> count(batch.size(), 0);
  for (auto [fault, index] : credits)
    ++count[index];
  std::vector<int> number(batch.size(), -1);
  for (size_t index = 0; index < batch.size(); ++index) {
    if (!count[index])
      continue;
    number[index] = int(patterns.size());
    batch[index].detected = count[index];
    patterns.push_back(batch[index]);
  }
  for (auto [fault, index] : credits) {
    model_.faults[fault].result = result;
    model_.faults[fault].pattern = number[index];
  }
}

// Capture patterns against every live fault. `targets` pairs each fault that
// a pattern was generated for with its place in the batch.
long Engine::simulate(std::vector<Pattern> &batch, const std::vector<std::pair<int, int>> &targets) {
  int size = int(batch.size());
  uint64_t valid = size == 64 ? all_bits : (uint64_t(1) << size) - 1;
  std::vector<const Pattern *> lanes;
  int frames = 1;
  for (const Pattern &pattern : batch) {
    lanes.push_back(&pattern);
    frames = std::max(frames, pattern.pulses);
  }
  std::vector<std::vector<Value>> ports;
  for (int frame = 0; frame < frames; ++frame)
    ports.push_back(frame_ports(lanes, Mode::Capture, frame));
  std::vector<Value> state(model_.scan_flops);
  for (int flop = 0; flop < model_.scan_flops; ++flop)
    state[flop] = lanes_of(lanes, [&](const Pattern &pattern) { return pattern.state[flop] != 0; });
  std::vector<int> alive;
  for (size_t index = 0; index < model_.faults.size(); ++index)
    if (live(int(index)))
      alive.push_back(int(index));
  std::vector<uint64_t> masks(alive.size(), 0);
  std::vector<char> ready(options_.threads, 0);
  simulators_[0]->good(ports, state, valid);
  ready[0] = 1;
  parallel(int(alive.size()), options_.threads, [&](int index, int thread) {
    if (!ready[thread]) {
      simulators_[thread]->good(ports, state, valid);
      ready[thread] = 1;
    }
    masks[index] = simulators_[thread]->detect(model_.faults[alive[index]]);
  });

  // Responses
  const PatternSimulator &good = *simulators_[0];
  for (int lane = 0; lane < size; ++lane) {
    Pattern &pattern = batch[lane];
    pattern.outputs.clear();
    for (int port : model_.compared_outputs)
      pattern.outputs += bit_char(good.net[0][model_.design.ports[port].net], lane);
    pattern.unload.assign(model_.scan_flops, 'x');
    for (int flop = 0; flop < model_.scan_flops; ++flop)
      pattern.unload[flop] = bit_char(good.state[frames][flop], lane);
    pattern.reads.clear();
  }
  for (size_t memory = 0; memory < model_.memories.size(); ++memory) {
    uint64_t lanes = good.known_reads(int(memory));
    for (int lane = 0; lane < size; ++lane)
      if (lanes >> lane & 1)
        batch[lane].reads.push_back(int(memory));
  }

  std::map<int, uint64_t> found;
  std::vector<std::pair<int, int>> credits;
  std::map<int, std::vector<int>> confirm;
  for (size_t index = 0; index < alive.size(); ++index) {
    if (!masks[index])
      continue;
    int fault = alive[index];
    found[fault] = masks[index];
    int first = __builtin_ctzll(masks[index]);
    if (!model_.faults[fault].sensitive) {
      credits.push_back({fault, first});
    } else if (confirm_tries_[fault] < 2) {
      ++confirm_tries_[fault];
      confirm[first].push_back(fault);
    }
  }
  for (auto [fault, index] : targets) {
    if (model_.faults[fault].sensitive || (found[fault] >> index & 1))
      continue;
    ++inconsistencies;
    if (problems.size() < 20)
      problems.push_back("the " + std::to_string(batch[index].pulses) + "-pulse pattern generated for " +
                         model_.fault_name(model_.faults[fault]) + " stuck-at " +
                         std::to_string(model_.faults[fault].value) + " does not detect it in simulation");
    status_[fault] = 3;
  }
  for (auto &[index, faults] : confirm) {
    confirmations += long(faults.size());
    std::vector<uint64_t> hits = fault_groups(batch[index], faults);
    for (size_t k = 0; k < faults.size(); ++k) {
      if (hits[k]) {
        credits.push_back({faults[k], index});
        ++confirmed;
      }
    }
  }
  keep(batch, credits, DT);
  for (auto [fault, index] : targets)
    if (live(fault) && status_[fault] == 0)
      status_[fault] = 3;
  return long(credits.size());
}

void Engine::random_patterns() {
  auto start = Clock::now();
  size_t first = patterns.size();
  long total = 0;
  int weak = 0;
  long floor = std::max<long>(4, long(model_.faults.size()) / 2000);
  for (int batch_index = 0; batch_index < options_.random_batches; ++batch_index) {
    std::vector<Pattern> batch;
    for (int lane = 0; lane < 64; ++lane)
      batch.push_back(random_pattern());
    long detected = simulate(batch, {});
    total += detected;
    weak = detected < floor ? weak + 1 : 0;
    if (weak >= 2)
      break;
  }
  phases.push_back({"random patterns", since(start), int(patterns.size() - first), total});
  progress("random patterns: " + std::to_string(patterns.size() - first) + " kept, " + std::to_string(total) +
           " detected");
}

// Patterns by SAT for the queued faults. Each of 64 slices of a window takes
// its first fault that has a pattern and merges later faults into that cube,
// so the result does not depend on the threads.
long Engine::generate(std::vector<int> queue, const std::vector<int> &pulses, int attempts, Origin origin) {
  long total = 0;
  const int slices = 64;
  size_t next = 0;
  int round = 0;
  size_t first_pattern = patterns.size();
  while (true) {
    std::vector<int> window;
    while (next < queue.size() && int(window.size()) < slices * attempts) {
      int fault = queue[next++];
      if (live(fault) && status_[fault] == 0)
        window.push_back(fault);
    }
    if (window.empty())
      break;
    int used = int(std::min<size_t>(slices, (window.size() + attempts - 1) / attempts));
    std::vector<Cube> cubes(used);
    std::vector<std::vector<int>> merged(used), left(used);
    std::vector<char> found(used, 0);
    parallel(used, options_.threads, [&](int slice, int thread) {
      Generator &generator = *generators_[thread];
      for (size_t k = slice; k < window.size(); k += used) {
        int fault = window[k];
        Cube result;
        if (!found[slice]) {
          bool aborted = false;
          for (size_t depth = 0; depth < pulses.size() && !found[slice]; ++depth) {
            int count = pulses[depth];
            Outcome outcome = generator.search(model_.faults[fault], Setting::Real, count, nullptr, &result);
            if (outcome == Outcome::Found) {
              cubes[slice] = result;
              found[slice] = 1;
              merged[slice].push_back(fault);
              break;
            }
            aborted = aborted || outcome == Outcome::Aborted;
          }
          if (!found[slice])
            status_[fault] = aborted ? 2 : pulses.size() == 1 && pulses[0] == 1 ? 1 : 4;
        } else {
          Outcome outcome = generator.search(model_.faults[fault], Setting::Real, cubes[slice].pulses, &cubes[slice], &result);
          if (outcome == Outcome::Found) {
            cubes[slice] = result;
            merged[slice].push_back(fault);
          } else {
            left[slice].push_back(fault);
          }
        }
      }
    });
    std::vector<Pattern> batch;
    std::vector<std::pair<int, int>> targets;
    for (int slice = 0; slice < used; ++slice) {
      if (!found[slice])
        continue;
      Pattern pattern;
      fill(pattern, cubes[slice]);
      pattern.origin = origin;
      for (int fault : merged[slice])
        targets.push_back({fault, int(batch.size())});
      batch.push_back(pattern);
    }
    if (!batch.empty())
      total += simulate(batch, targets);
    for (int slice = 0; slice < used; ++slice)
      for (int fault : left[slice])
        if (live(fault))
          queue.push_back(fault);
    if (++round % 20 == 0)
      progress("generation: round " + std::to_string(round) + ", " + std::to_string(patterns.size() - first_pattern) +
               " patterns, " + std::to_string(queue.size() - next) + " faults queued");
  }
  return total;
}

// RAM-sequential patterns: each SRAM of the level writes a word and reads it
// back within the capture, the rest of the load random, fault-simulated on
// every fault left. Rounds of 64 stop when two in a row detect few faults.
long Engine::ram_sequential() {
  if (own_memories_.empty())
    return 0;
  long total = 0;
  int weak = 0;
  long floor = std::max<long>(4, shadow_faults / 2000);
  SramSides sides = sram_sides(model_);
  std::vector<int> owner(model_.faults.size(), -1);
  for (size_t index = 0; index < model_.faults.size(); ++index)
    if (model_.faults[index].shadow)
      owner[index] = shadow_memory(model_, sides, model_.faults[index]);

  const int streams = 8, seeds = 8;
  for (int round = 0; round < options_.ram_rounds && weak < 3; ++round) {
    // Each stream puts one SRAM first: one stream for each SRAM, then the
    // SRAMs with more shadow faults left take more of the streams left
    std::vector<long> weight(model_.memories.size(), 0);
    long total_weight = 0;
    for (size_t index = 0; index < model_.faults.size(); ++index)
      if (owner[index] >= 0 && live(int(index)) && model_.design.cells[model_.memories[owner[index]]].block == 0) {
        ++weight[owner[index]];
        ++total_weight;
      }
    std::vector<int> focus;
    for (size_t place = 0; place < own_memories_.size() && int(focus.size()) < streams; ++place)
      focus.push_back(own_memories_[place]);
    long spare = streams - long(focus.size());
    std::vector<std::pair<long, int>> remainders;
    for (size_t place = 0; place < own_memories_.size(); ++place) {
      int memory = own_memories_[place];
      long exact = total_weight ? spare * weight[memory] : 1;
      long whole = total_weight ? exact / total_weight : 0;
      focus.insert(focus.end(), size_t(whole), memory);
      remainders.push_back({total_weight ? exact % total_weight : 1, int(place)});
    }
    std::stable_sort(remainders.begin(), remainders.end(),
                     [](const auto &left, const auto &right) { return left.first > right.first; });
    for (size_t k = 0; int(focus.size()) < streams && !remainders.empty(); k = (k + 1) % remainders.size())
      focus.push_back(own_memories_[size_t(remainders[k].second)]);

    std::vector<std::vector<Cube>> cubes(streams);
    std::vector<std::vector<int>> reads(streams);
    parallel(streams, options_.threads, [&](int stream, int thread) {
      std::vector<uint64_t> list;
      for (int slot = 0; slot < seeds; ++slot)
        list.push_back(options_.seed * 1000003 + uint64_t(round) * 64 + uint64_t(stream * seeds + slot));
      std::vector<int> memories = {focus[size_t(stream)]};
      for (int memory : own_memories_)
        if (memory != focus[size_t(stream)])
          memories.push_back(memory);
      generators_[thread]->justify_reads(memories, options_.pulses, list, cubes[stream], reads[stream]);
    });
    std::vector<Cube> found;
    for (int stream = 0; stream < streams; ++stream) {
      for (int memory : own_memories_)
        if (std::find(reads[stream].begin(), reads[stream].end(), memory) == reads[stream].end())
          unsatisfied_reads[memory] += seeds;
        else
          satisfied_reads[memory] += long(cubes[stream].size());
      found.insert(found.end(), cubes[stream].begin(), cubes[stream].end());
    }
    std::vector<Pattern> batch;
    for (const Cube &cube : found) {
      Pattern pattern;
      fill(pattern, cube);
      pattern.origin = Origin::RamSequential;
      batch.push_back(pattern);
    }
    ++ram_rounds_run;
    if (batch.empty())
      break;
    long detected = simulate(batch, {});
    total += detected;
    weak = detected < floor ? weak + 1 : 0;
    progress("RAM-sequential patterns: round " + std::to_string(round + 1) + ", " + std::to_string(detected) +
             " detected");
  }

  std::string unsatisfied;
  for (int memory : own_memories_)
    unsatisfied += " " + model_.cell_name(model_.memories[memory]) + " " + std::to_string(satisfied_reads[memory]) + "/" +
                   std::to_string(unsatisfied_reads[memory]);
  progress("RAM-sequential patterns: cubes with and without the read of each SRAM:" + unsatisfied);

  return total;
}

// Faults that act only while shifting, such as a scan enable stuck at 0,
// simulated through the load and unload of the first capture patterns in
// order, so that the pattern credited is the first to detect them
void Engine::shift_faults() {
  auto start = Clock::now();
  std::vector<int> left;
  for (size_t index = 0; index < model_.faults.size(); ++index)
    if (live(int(index)) && model_.faults[index].sensitive)
      left.push_back(int(index));
  long detected = 0;
  for (size_t number = 1; number < patterns.size() && number <= 4 && !left.empty(); ++number) {
    std::vector<uint64_t> hits = fault_groups(patterns[number], left);
    std::vector<int> rest;
    for (size_t index = 0; index < left.size(); ++index) {
      if (hits[index]) {
        model_.faults[left[index]].result = DT;
        model_.faults[left[index]].pattern = int(number);
        ++patterns[number].detected;
        ++detected;
      } else {
        rest.push_back(left[index]);
      }
    }
    left = rest;
  }
  phases.push_back({"shift of the first patterns", since(start), 0, detected});
  progress("shift of the first patterns: " + std::to_string(detected) + " detected");
}

void Engine::single_pulse() {
  auto start = Clock::now();
  size_t first = patterns.size();
  std::vector<int> queue;
  for (size_t index = 0; index < model_.faults.size(); ++index)
    if (live(int(index)) && status_[index] == 0)
      queue.push_back(int(index));
  std::shuffle(queue.begin(), queue.end(), random_);
  progress("generation: " + std::to_string(queue.size()) + " faults to target with one pulse");
  long total = generate(queue, {1}, 12, Origin::OnePulse);
  phases.push_back({"generation, one pulse", since(start), int(patterns.size() - first), total});
  progress("generation: " + std::to_string(patterns.size() - first) + " patterns, " + std::to_string(total) +
           " detected");
}

void Engine::classify() {
  auto start = Clock::now();
  std::vector<int> hard;
  for (size_t index = 0; index < model_.faults.size(); ++index)
    if (live(int(index)))
      hard.push_back(int(index));
  progress("proofs: " + std::to_string(hard.size()) + " faults left");

  // Proofs with the pins free, then under the protocol
  std::vector<uint8_t> needs(hard.size(), 0);
  int unused_path = note("no path from the pin to an output, a flop or an SRAM");
  int free_budget = note("proof with the test pins and resets free ran out of its budget");
  int protocol_budget = note("proof under the protocol ran out of its budget");
  parallel(int(hard.size()), options_.threads, [&](int index, int thread) {
    Generator &generator = *generators_[thread];
    Fault &fault = model_.faults[hard[index]];
    if (generator.unobservable(fault)) {
      fault.result = UU;
      fault.note = uint8_t(unused_path);
      return;
    }
    Outcome free_outcome = generator.search(fault, Setting::Free, 1, nullptr, nullptr);
    if (free_outcome == Outcome::Proved) {
      Outcome excite = generator.excitable(fault);
      fault.result = excite == Outcome::Proved ? UT : excite == Outcome::Found ? UR : UD;
      if (fault.result == UD)
        fault.note = uint8_t(free_budget);
      return;
    }
    if (free_outcome == Outcome::Aborted) {
      fault.result = UD;
      fault.note = uint8_t(free_budget);
      return;
    }
    Outcome protocol = generator.search(fault, Setting::Protocol, 1, nullptr, nullptr);
    if (protocol == Outcome::Proved) {
      fault.result = PB;
    } else if (protocol == Outcome::Aborted) {
      fault.result = UD;
      fault.note = uint8_t(protocol_budget);
    } else {
      needs[index] = 1;
    }
  });

  // The SRAM shadow: faults at an SRAM pin, and those that no single frame
  // detects with every SRAM read unknown and no SRAM input observed
  std::vector<int> deep;
  for (size_t index = 0; index < hard.size(); ++index)
    if (needs[index])
      deep.push_back(hard[index]);
  std::vector<uint8_t> unknown_memory(model_.faults.size(), uint8_t(Outcome::Found));
  parallel(int(deep.size()), options_.threads, [&](int index, int thread) {
    Fault &fault = model_.faults[deep[index]];
    if (model_.role[fault.cell] == Role::Memory) {
      fault.shadow = true;
      unknown_memory[deep[index]] = uint8_t(Outcome::Proved);
      return;
    }
    Outcome outcome = generators_[thread]->search(fault, Setting::ProtocolUnknownMemory, 1, nullptr, nullptr);
    unknown_memory[deep[index]] = uint8_t(outcome);
    fault.shadow = outcome == Outcome::Proved;
  });
  std::vector<int> shadow, other;
  for (int fault : deep)
    (model_.faults[fault].shadow ? shadow : other).push_back(fault);
  shadow_faults = long(shadow.size());
  phases.push_back({"proofs", since(start), 0, 0});
  progress("proofs: " + std::to_string(deep.size()) + " faults for patterns of several pulses, " +
           std::to_string(shadow.size()) + " of them in the SRAM shadow");

  // RAM-sequential patterns
  start = Clock::now();
  size_t first = patterns.size();
  long detected = ram_sequential();
  phases.push_back({"RAM-sequential patterns", since(start), int(patterns.size() - first), detected});
  progress("RAM-sequential patterns: " + std::to_string(patterns.size() - first) + " kept, " +
           std::to_string(detected) + " detected");

  // Search of several pulses for what they leave: the faults outside the
  // shadow first, which need a second pulse, then the shadow, its SRAM pins
  // first, since a pattern for one tests a whole word. A search through
  // several frames of the SRAMs' logic costs seconds, so its depth and its
  // count are capped.
  start = Clock::now();
  first = patterns.size();
  std::vector<uint8_t> single = status_;
  for (int fault : deep)
    status_[fault] = 0;
  std::vector<int> queue;
  for (int fault : other)
    if (live(fault))
      queue.push_back(fault);
  for (int pass = 0; pass < 2; ++pass)
    for (int fault : shadow)
      if (live(fault) && (model_.role[model_.faults[fault].cell] == Role::Memory) == (pass == 0))
        queue.push_back(fault);
  if (long(queue.size()) > options_.deep_faults)
    queue.resize(size_t(options_.deep_faults));
  deep_targets = long(queue.size());
  std::vector<int> depths;
  for (int count = 2; count <= options_.search_pulses; ++count)
    depths.push_back(count);
  detected = 0;
  if (!depths.empty()) {
    for (auto &generator : generators_)
      generator->limit(options_.deep_budget);
    detected = generate(queue, depths, 1, Origin::Search);
    for (auto &generator : generators_)
      generator->limit(options_.budget);
  }
  phases.push_back({"generation, several pulses", since(start), int(patterns.size() - first), detected});
  progress("generation: " + std::to_string(patterns.size() - first) + " patterns of several pulses, " +
           std::to_string(detected) + " detected");
  start = Clock::now();

  // What stays undetected
  int search_budget = note("pattern search ran out of its budget");
  int beyond_limit = note("beyond the fault limit of the search of several pulses");
  int no_pattern = note("detectable frame by frame with the SRAMs held unknown, but not in one capture pulse: it "
                        "needs a shift cycle or a non-scan flop's value");
  int masked_shift = note("detected in capture, but the shift of the same pattern hides it");
  std::string depth = "search of 2 to " + std::to_string(options_.search_pulses) + " pulses";
  const char *where[2] = {"at an SRAM pin", "every detection runs through an SRAM"};
  int sram[2][4];
  for (int kind = 0; kind < 2; ++kind) {
    sram[kind][0] = note(std::string(where[kind]) + ", beyond the fault limit of the " + depth);
    sram[kind][1] = note(std::string(where[kind]) + ", " + depth + " ran out of its budget");
    sram[kind][2] = note(std::string(where[kind]) + ", " + depth + " proved that none detects it");
    sram[kind][3] = note(std::string(where[kind]) + ", " + depth + " found a pattern that did not detect it");
  }
  auto deep_note = [&](int kind, int fault) {
    switch (status_[fault]) {
    case 2: return sram[kind][1];
    case 3: return sram[kind][3];
    case 4: return sram[kind][2];
    default: return sram[kind][0];
    }
  };
  for (int fault_index : deep) {
    Fault &fault = model_.faults[fault_index];
    if (!live(fault_index))
      continue;
    Outcome outcome = Outcome(unknown_memory[fault_index]);
    if (fault.shadow) {
      fault.result = SR;
      fault.note = uint8_t(deep_note(model_.role[fault.cell] == Role::Memory ? 0 : 1, fault_index));
    } else if (single[fault_index] == 2 || status_[fault_index] == 2 || outcome == Outcome::Aborted) {
      fault.result = UD;
      fault.note = uint8_t(search_budget);
    } else {
      fault.result = ND;
      fault.note = uint8_t(single[fault_index] == 3 && fault.sensitive ? masked_shift
                           : status_[fault_index] == 0                ? beyond_limit
                                                                      : no_pattern);
    }
  }
  for (const Fault &fault : model_.faults)
    if (fault.result == NotRun)
      throw Error("internal inconsistency: fault " + model_.fault_name(fault) + " was left without a class");
  phases.push_back({"classes of the rest", since(start), 0, 0});
}

// Good-machine responses of samples of the patterns, shifted in and out
// through the chains cycle by cycle, against those of the frame model
void Engine::check_patterns() {
  auto start = Clock::now();
  std::map<int, std::vector<int>> by_pulses;
  for (size_t index = 1; index < patterns.size(); ++index)
    if (by_pulses[patterns[index].pulses].size() < 64)
      by_pulses[patterns[index].pulses].push_back(int(index));
  std::vector<int> core_list = shift_cells(model_, core_, {});
  long compared = 0;
  for (auto &[pulses, indices] : by_pulses) {
    std::vector<const Pattern *> lanes;
    for (int index : indices)
      lanes.push_back(&patterns[index]);
    if (lanes.size() == 1)
      lanes.push_back(lanes[0]);
    Response response = play(*sequencers_[0], lanes, core_list);
    for (size_t lane = 0; lane < indices.size(); ++lane) {
      const Pattern &pattern = patterns[indices[lane]];
      auto mismatch = [&](const std::string &where, char want, char seen) {
        ++inconsistencies;
        if (problems.size() < 20)
          problems.push_back("pattern " + std::to_string(indices[lane]) + " expects " + want + " at " + where +
                             " but the shift simulation gives " + seen);
      };
      for (size_t output = 0; output < pattern.outputs.size(); ++output) {
        char want = pattern.outputs[output];
        char seen = bit_char(response.outputs[output], int(lane));
        ++compared;
        if (want != 'x' && want != seen)
          mismatch(model_.design.ports[model_.compared_outputs[output]].name, want, seen);
      }
      for (size_t index = 0; index < model_.chains.size(); ++index) {
        const Chain &chain = model_.chains[index];
        int length = int(chain.flops.size());
        for (int sample = 0; sample < length; ++sample) {
          int position = length - 1 - sample;
          char state = pattern.unload[model_.state_of[chain.flops[position]]];
          char want = state == 'x' ? 'x' : char('0' + ((state - '0') ^ chain.unload_invert[position]));
          char seen = bit_char(response.samples[index][sample], int(lane));
          ++compared;
          if (want != 'x' && want != seen)
            mismatch("unload sample " + std::to_string(sample) + " of chain " + std::to_string(chain.index), want,
                     seen);
        }
      }
    }
  }
  phases.push_back({"shift check of the responses", since(start), 0, compared});
}


void Engine::trace(const std::string &patterns_path, const std::vector<int> &indices, const std::string &out) {
  std::ifstream file(patterns_path);
  if (!file)
    throw Error("cannot read " + patterns_path);
  std::map<int, const Chain *> chain_at;
  for (const Chain &chain : model_.chains)
    chain_at[chain.index] = &chain;
  std::map<int, Pattern> wanted;
  for (int index : indices)
    wanted[index];

  // Load states and capture inputs of the wanted patterns
  std::string line;
  Pattern *current = nullptr;
  int number = 0;
  while (std::getline(file, line)) {
    ++number;
    std::istringstream fields(line);
    std::string word;
    fields >> word;
    if (word == "pattern") {
      int index = -1, pulses = 0;
      std::string kind, domain;
      fields >> index >> kind >> domain >> pulses;
      auto found = wanted.find(index);
      current = found == wanted.end() ? nullptr : &found->second;
      if (!current)
        continue;
      if (kind != "capture")
        throw Error("pattern " + std::to_string(index) + " is not a capture");
      current->pulses = pulses;
      current->domain = int(std::find(model_.domains.begin(), model_.domains.end(), domain) - model_.domains.begin());
      if (current->domain >= int(model_.domains.size()))
        throw Error(patterns_path + " line " + std::to_string(number) + ": no clock " + domain);
      current->state.assign(model_.scan_flops, 0);
    } else if (current && word == "load") {
      int index = -1;
      std::string bits;
      fields >> index >> bits;
      auto found = chain_at.find(index);
      if (found == chain_at.end() || bits.size() != found->second->flops.size())
        throw Error(patterns_path + " line " + std::to_string(number) + ": load does not match the chains");
      const Chain &chain = *found->second;
      int length = int(chain.flops.size());
      for (int bit = 0; bit < length; ++bit) {
        int position = length - 1 - bit;
        current->state[model_.state_of[chain.flops[position]]] = uint8_t((bits[bit] == '1') ^ chain.load_invert[position]);
      }
    } else if (current && word == "inputs") {
      std::string bits;
      fields >> bits;
      if (bits.size() != model_.capture_inputs.size())
        throw Error(patterns_path + " line " + std::to_string(number) + ": inputs do not match the level");
      current->inputs.clear();
      for (char bit : bits)
        current->inputs.push_back(uint8_t(bit == '1'));
    }
  }
  for (auto &[index, pattern] : wanted)
    if (pattern.state.empty() || pattern.inputs.size() != model_.capture_inputs.size())
      throw Error("pattern " + std::to_string(index) + " is not in " + patterns_path);

  // Pins of every SRAM and clock gate, frame by frame
  std::vector<int> cells(model_.memories.begin(), model_.memories.end());
  cells.insert(cells.end(), model_.gates.begin(), model_.gates.end());
  std::ofstream dump(out);
  std::vector<int> core_list = shift_cells(model_, core_, {});
  for (auto &[index, pattern] : wanted) {
    auto observe = [&](int frame, const Sequencer &machine) {
      for (int cell : cells) {
        const Cell &item = model_.design.cells[cell];
        for (size_t pin = 0; pin < item.type->pins.size(); ++pin) {
          int target = item.nets[pin];
          dump << "trace " << index << " " << frame << " " << item.name << "/" << item.type->pins[pin] << " "
               << (target < 0 ? 'x' : bit_char(machine.net[target], 0)) << "\n";
        }
      }
    };
    Response response = play(*sequencers_[0], {&pattern}, core_list, nullptr, nullptr, observe);
    for (size_t chain = 0; chain < model_.chains.size(); ++chain) {
      std::string bits;
      for (const Value &sample : response.samples[chain])
        bits += bit_char(sample, 0);
      dump << "unload " << index << " " << model_.chains[chain].index << " " << bits << "\n";
    }
  }
  if (!dump)
    throw Error("cannot write " + out);
}

} // namespace atpg
