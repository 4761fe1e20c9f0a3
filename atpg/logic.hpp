#pragma once

#include <cstdint>
#include <map>
#include <stdexcept>
#include <string>
#include <vector>

namespace atpg {

// Input that the tool cannot read, or a design that it cannot model
struct Error : std::runtime_error {
  explicit Error(const std::string &message) : std::runtime_error(message) {}
};

// Three-valued signal of 64 machines or patterns, one bit each. A bit set in
// neither word is unknown; a bit set in both never occurs.
struct Value {
  uint64_t one = 0;
  uint64_t zero = 0;
};

constexpr uint64_t all_bits = ~uint64_t(0);
inline Value known(bool bit) { return bit ? Value{all_bits, 0} : Value{0, all_bits}; }
inline Value unknown() { return Value{0, 0}; }
inline Value invert(Value a) { return Value{a.zero, a.one}; }
inline Value both(Value a, Value b) { return Value{a.one & b.one, a.zero | b.zero}; }
inline Value either(Value a, Value b) { return Value{a.one | b.one, a.zero & b.zero}; }
inline Value exclusive(Value a, Value b) {
  return Value{(a.one & b.zero) | (a.zero & b.one), (a.one & b.one) | (a.zero & b.zero)};
}
inline Value choose(Value select, Value high, Value low) {
  return Value{(select.one & high.one) | (select.zero & low.one) | (high.one & low.one),
               (select.one & high.zero) | (select.zero & low.zero) | (high.zero & low.zero)};
}
// A flop or a clock gate with an unknown clock: the cells' models make the
// state unknown once the data changes while the clock is unknown, which a
// frame model cannot rule out, so the result is unknown wherever the clock is
inline Value clocked(Value clock, Value taken) {
  uint64_t sure = clock.one | clock.zero;
  return Value{taken.one & sure, taken.zero & sure};
}
inline Value mask(Value a, uint64_t bits) { return Value{a.one & bits, a.zero & bits}; }
inline Value merge(Value a, Value b, uint64_t bits_of_b) {
  return Value{(a.one & ~bits_of_b) | (b.one & bits_of_b), (a.zero & ~bits_of_b) | (b.zero & bits_of_b)};
}
inline uint64_t differ(Value a, Value b) { return (a.one & b.zero) | (a.zero & b.one); }
inline bool same(Value a, Value b) { return a.one == b.one && a.zero == b.zero; }

// Boolean function as straight-line steps over registers. Registers
// 0 .. inputs-1 hold the inputs, and step k writes register inputs + k.
enum Op : uint8_t { OpZero, OpOne, OpNot, OpAnd, OpOr, OpXor, OpCopy };

struct Step {
  Op op;
  uint8_t left;
  uint8_t right;
};

struct Program {
  int inputs = 0;
  std::vector<Step> steps;
  std::vector<uint8_t> results;
  int registers() const { return inputs + int(steps.size()); }
};

inline void run(const Program &program, Value *reg) {
  int target = program.inputs;
  for (const Step &step : program.steps) {
    Value &out = reg[target++];
    switch (step.op) {
    case OpZero: out = known(false); break;
    case OpOne: out = known(true); break;
    case OpNot: out = invert(reg[step.left]); break;
    case OpAnd: out = both(reg[step.left], reg[step.right]); break;
    case OpOr: out = either(reg[step.left], reg[step.right]); break;
    case OpXor: out = exclusive(reg[step.left], reg[step.right]); break;
    case OpCopy: out = reg[step.left]; break;
    }
  }
}

// Liberty function text compiled over named inputs, appending to a program
// whose inputs are already fixed. Returns the register of the result.
int compile_function(const std::string &text, const std::map<std::string, int> &names, Program &program);

// Program of one result from a truth table over its inputs (bit k of the
// row index is input k)
int compile_table(const std::vector<int> &table, int inputs, Program &program);

} // namespace atpg
