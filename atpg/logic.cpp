#include "logic.hpp"

#include <cctype>

namespace atpg {

namespace {

int add_step(Program &program, Op op, int left, int right = 0) {
  if (program.registers() >= 255)
    throw Error("function too large to compile");
  program.steps.push_back(Step{op, uint8_t(left), uint8_t(right)});
  return program.registers() - 1;
}

// Precedence from loose to tight: + and |, then ^, then * & and juxtaposition,
// then the prefix ! and the postfix '
class FunctionParser {
public:
  FunctionParser(const std::string &text, const std::map<std::string, int> &names, Program &program)
      : text_(text), names_(names), program_(program) {}

  int parse() {
    int result = sum();
    skip();
    if (position_ != text_.size())
      fail("unexpected '" + text_.substr(position_, 1) + "'");
    return result;
  }

private:
  const std::string &text_;
  const std::map<std::string, int> &names_;
  Program &program_;
  size_t position_ = 0;

  [[noreturn]] void fail(const std::string &what) {
    throw Error("function \"" + text_ + "\": " + what);
  }

  void skip() {
    while (position_ < text_.size() && std::isspace(static_cast<unsigned char>(text_[position_])))
      ++position_;
  }

  char peek() {
    skip();
    return position_ < text_.size() ? text_[position_] : '\0';
  }

  int sum() {
    int left = exclusive_or();
    while (peek() == '+' || peek() == '|') {
      ++position_;
      left = add_step(program_, OpOr, left, exclusive_or());
    }
    return left;
  }

  int exclusive_or() {
    int left = product();
    while (peek() == '^') {
      ++position_;
      left = add_step(program_, OpXor, left, product());
    }
    return left;
  }

  bool starts_factor(char c) {
    return c == '!' || c == '(' || c == '_' || std::isalnum(static_cast<unsigned char>(c));
  }

  int product() {
    int left = factor();
    while (true) {
      char c = peek();
      if (c == '*' || c == '&') {
        ++position_;
      } else if (!starts_factor(c)) {
        break;
      }
      left = add_step(program_, OpAnd, left, factor());
    }
    return left;
  }

  int factor() {
    char c = peek();
    int result;
    if (c == '!') {
      ++position_;
      result = add_step(program_, OpNot, factor());
    } else if (c == '(') {
      ++position_;
      result = sum();
      if (peek() != ')')
        fail("missing ')'");
      ++position_;
    } else if (std::isalnum(static_cast<unsigned char>(c)) || c == '_') {
      size_t start = position_;
      while (position_ < text_.size() &&
             (std::isalnum(static_cast<unsigned char>(text_[position_])) || text_[position_] == '_' ||
              text_[position_] == '[' || text_[position_] == ']'))
        ++position_;
      std::string name = text_.substr(start, position_ - start);
      if (name == "0" || name == "1") {
        result = add_step(program_, name == "1" ? OpOne : OpZero, 0);
      } else {
        auto found = names_.find(name);
        if (found == names_.end())
          fail("unknown name '" + name + "'");
        result = found->second;
      }
    } else {
      fail(c ? "unexpected '" + std::string(1, c) + "'" : "ends early");
    }
    while (peek() == '\'') {
      ++position_;
      result = add_step(program_, OpNot, result);
    }
    return result;
  }
};

} // namespace

int compile_function(const std::string &text, const std::map<std::string, int> &names, Program &program) {
  return FunctionParser(text, names, program).parse();
}

int compile_table(const std::vector<int> &table, int inputs, Program &program) {
  if (inputs > 6 || table.size() != size_t(1) << inputs)
    throw Error("truth table too large to compile");

  // Every cube as a care mask and values, the implicants among them, and of
  // those the primes. A sum of all primes gives the most exact three-valued
  // result, so an unknown input never hides a value that the others decide.
  std::vector<std::pair<int, int>> implicants;
  for (int care = 0; care < (1 << inputs); ++care) {
    for (int values = 0; values < (1 << inputs); ++values) {
      if (values & ~care)
        continue;
      bool implies = true;
      for (size_t row = 0; row < table.size() && implies; ++row)
        if ((int(row) & care) == values && !table[row])
          implies = false;
      if (implies)
        implicants.push_back({care, values});
    }
  }
  std::vector<int> inverted(inputs, -1);
  int total = -1;
  for (auto [care, values] : implicants) {
    bool prime = true;
    for (auto [other_care, other_values] : implicants)
      if (other_care != care && (other_care & care) == other_care && (values & other_care) == other_values)
        prime = false;
    if (!prime)
      continue;
    int term = -1;
    for (int input = 0; input < inputs; ++input) {
      if (!(care >> input & 1))
        continue;
      int literal = input;
      if (!(values >> input & 1)) {
        if (inverted[input] < 0)
          inverted[input] = add_step(program, OpNot, input);
        literal = inverted[input];
      }
      term = term < 0 ? literal : add_step(program, OpAnd, term, literal);
    }
    if (term < 0)
      term = add_step(program, OpOne, 0);
    total = total < 0 ? term : add_step(program, OpOr, total, term);
  }
  return total < 0 ? add_step(program, OpZero, 0) : total;
}

} // namespace atpg
