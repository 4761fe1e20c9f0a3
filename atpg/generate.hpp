#pragma once

#include "model.hpp"

#include <vector>

namespace atpg {

// What a capture pattern must hold: the domain, the pulse count, and the
// scan states and capture inputs that the fault needs (index, value)
struct Cube {
  int domain = -1;
  int pulses = 1;
  std::vector<std::pair<int, bool>> states;
  std::vector<std::pair<int, bool>> inputs;
};

// Frame models of the search
// Real: the protocol's capture with SRAM outputs and non-scan flops unknown,
//   observed at the compared outputs and the unloaded flops.
// Protocol: one frame in shift or capture under the protocol's pins, with the
//   SRAM and non-scan flop outputs free and their inputs observed.
// ProtocolUnknownMemory: as Protocol, but the SRAMs neither give values nor
//   observe.
// Free: one frame with every input free, the test pins and resets included.
enum class Setting { Real, Protocol, ProtocolUnknownMemory, Free };

enum class Outcome { Found, Proved, Aborted };

// Limits of one search, counts only, so that a run repeats exactly
struct Budget {
  long conflicts = 20000;
  long cells = 400000;
};

class Generator {
public:
  Generator(const Model &model, const Budget &budget);
  ~Generator();

  // A pattern cube that detects the fault with `pulses` capture pulses, or a
  // proof that none exists in the setting. `fixed` holds values that the
  // cube must keep (none for a proof).
  Outcome search(const Fault &fault, Setting setting, int pulses, const Cube *fixed, Cube *result);

  // Whether the fault reaches no observation point at all, and whether its
  // site can take the value opposite to the stuck value with every input free
  bool unobservable(const Fault &fault);
  Outcome excitable(const Fault &fault);

  // RAM-sequential cubes, one a seed: captures of `pulses` pulses in which
  // each SRAM of the list reads, in its second pulse or later, a word that
  // an earlier pulse wrote. SRAMs that cannot do so together with the others
  // are left out; `reads` lists those that every cube keeps. The seeds vary
  // the solutions of one encoding.
  Outcome justify_reads(const std::vector<int> &memories, int pulses, const std::vector<uint64_t> &seeds,
                        std::vector<Cube> &results, std::vector<int> &reads);

  void limit(const Budget &budget) { budget_ = budget; }

  long solved = 0;
  long aborted = 0;
  struct Workspace;

private:
  const Model &model_;
  Budget budget_;
  Workspace *work_;
};

} // namespace atpg
