#pragma once

#include "generate.hpp"
#include "model.hpp"
#include "simulate.hpp"

#include <functional>
#include <memory>
#include <random>
#include <string>
#include <vector>

namespace atpg {

struct Options {
  std::string level;
  std::vector<std::string> netlists, liberty, lef;
  std::vector<std::pair<std::string, std::string>> chain_reports;  // module, file
  std::vector<std::pair<std::string, std::string>> gate_kinds;     // kind, pattern
  std::vector<std::string> clocks;
  std::string out;
  int threads = 6;
  uint64_t seed = 1;
  int random_batches = 200;
  int pulses = 6;
  int search_pulses = 3;
  int ram_rounds = 40;
  long deep_faults = 128;
  Budget budget;
  Budget deep_budget{5000, 400000};
  std::string trace, trace_out;
  std::vector<int> trace_patterns;
};

// Phase that made a pattern
enum class Origin : uint8_t { Chain, Random, OnePulse, RamSequential, Search };

struct Pattern {
  bool chain_test = false;
  int domain = 0;
  int pulses = 1;
  std::vector<uint8_t> state;   // per scan flop, after the load
  std::vector<uint8_t> inputs;  // per capture input
  std::string outputs;  // compared outputs before the first pulse, 0 1 or x
  std::string unload;   // per scan flop, after the last pulse
  std::vector<std::string> samples;  // chain test: unload samples per chain
  std::vector<int> reads;            // SRAMs whose reads are known after the first frame
  Origin origin = Origin::Random;
  int detected = 0;
};

struct Phase {
  std::string name;
  double seconds = 0;
  int patterns = 0;
  long detected = 0;
};

struct Response {
  std::vector<Value> outputs;
  std::vector<Value> state;
  std::vector<std::vector<Value>> samples;
};

class Engine {
public:
  Engine(Model &model, const Options &options);

  void chain_test();
  void random_patterns();
  void single_pulse();
  void shift_faults();
  void classify();
  void check_patterns();

  // Good-machine values of every SRAM and clock gate pin in each capture
  // frame of the given patterns of a pattern file
  void trace(const std::string &patterns_path, const std::vector<int> &indices, const std::string &out);

  std::vector<Pattern> patterns;
  std::vector<Phase> phases;
  long inconsistencies = 0;
  long shadow_faults = 0;
  long deep_targets = 0;
  int ram_rounds_run = 0;
  std::vector<long> unsatisfied_reads;  // per SRAM: RAM-sequential cubes that left it out
  std::vector<long> satisfied_reads;    // and that kept it
  long confirmations = 0, confirmed = 0;
  std::vector<std::string> note_text;
  std::vector<std::string> problems;

  uint8_t load_bit(const Pattern &pattern, const Chain &chain, int bit) const;

private:
  Model &model_;
  const Options &options_;
  std::mt19937_64 random_;
  std::vector<uint8_t> core_;
  std::vector<std::vector<int>> activated_;
  std::vector<std::vector<int>> touched_;
  std::vector<std::vector<int>> chain_cells_;
  std::vector<uint8_t> status_;
  std::vector<uint8_t> confirm_tries_;
  std::vector<int> own_memories_;
  std::vector<std::unique_ptr<Generator>> generators_;
  std::vector<std::unique_ptr<PatternSimulator>> simulators_;
  std::vector<std::unique_ptr<Sequencer>> sequencers_;

  bool live(int fault) const { return model_.faults[fault].result == NotRun; }
  Pattern random_pattern();
  void fill(Pattern &pattern, const Cube &cube);
  long generate(std::vector<int> queue, const std::vector<int> &pulses, int attempts, Origin origin);
  long ram_sequential();
  long simulate(std::vector<Pattern> &batch, const std::vector<std::pair<int, int>> &targets);
  Response play(Sequencer &machine, const std::vector<const Pattern *> &lanes, const std::vector<int> &shift_list,
                const std::vector<int> *shift_flops = nullptr, const std::vector<Value> *initial = nullptr,
                const std::function<void(int, const Sequencer &)> &observe = nullptr);
  std::vector<uint64_t> fault_groups(const Pattern &pattern, const std::vector<int> &faults, bool held_clocks = false);
  std::vector<Value> frame_ports(const std::vector<const Pattern *> &lanes, Mode mode, int frame) const;
  void keep(std::vector<Pattern> &batch, std::vector<std::pair<int, int>> &credits, Class result);
  int note(const std::string &text);
};

} // namespace atpg
