#include "library.hpp"

#include <algorithm>
#include <cctype>
#include <cstdio>
#include <fstream>
#include <functional>
#include <regex>
#include <set>
#include <sstream>

namespace atpg {

std::string read_file(const std::string &path) {
  if (path.size() > 3 && path.compare(path.size() - 3, 3, ".gz") == 0) {
    std::ifstream probe(path);
    if (!probe)
      throw Error("cannot read " + path);
    std::string command = "gzip -dc '" + path + "'";
    FILE *pipe = popen(command.c_str(), "r");
    if (!pipe)
      throw Error("cannot run gzip on " + path);
    std::string text;
    char buffer[1 << 16];
    size_t count;
    while ((count = fread(buffer, 1, sizeof buffer, pipe)) > 0)
      text.append(buffer, count);
    if (pclose(pipe) != 0)
      throw Error("gzip failed on " + path);
    return text;
  }
  std::ifstream file(path, std::ios::binary);
  if (!file)
    throw Error("cannot read " + path);
  std::stringstream text;
  text << file.rdbuf();
  return text.str();
}

namespace {

class Scanner {
public:
  Scanner(const std::string &text, const std::string &path) : text_(text), path_(path) {}

  [[noreturn]] void fail(const std::string &what) {
    throw Error(path_ + ":" + std::to_string(line_) + ": " + what);
  }

  void skip() {
    while (position_ < text_.size()) {
      char c = text_[position_];
      if (c == '\n') {
        ++line_;
        ++position_;
      } else if (std::isspace(static_cast<unsigned char>(c))) {
        ++position_;
      } else if (c == '\\' && position_ + 1 < text_.size() &&
                 (text_[position_ + 1] == '\n' || text_[position_ + 1] == '\r')) {
        ++position_;
      } else if (c == '/' && position_ + 1 < text_.size() && text_[position_ + 1] == '*') {
        size_t end = text_.find("*/", position_ + 2);
        if (end == std::string::npos)
          fail("comment without end");
        line_ += int(std::count(text_.begin() + position_, text_.begin() + end, '\n'));
        position_ = end + 2;
      } else if (c == '/' && position_ + 1 < text_.size() && text_[position_ + 1] == '/') {
        while (position_ < text_.size() && text_[position_] != '\n')
          ++position_;
      } else {
        break;
      }
    }
  }

  char peek() {
    skip();
    return position_ < text_.size() ? text_[position_] : '\0';
  }

  void expect(char c) {
    if (peek() != c)
      fail(std::string("expected '") + c + "'");
    ++position_;
  }

  bool take(char c) {
    if (peek() != c)
      return false;
    ++position_;
    return true;
  }

  static bool word_char(char c) {
    return !std::isspace(static_cast<unsigned char>(c)) && c != '(' && c != ')' && c != '{' && c != '}' &&
           c != ':' && c != ';' && c != ',' && c != '"';
  }

  std::string word() {
    skip();
    size_t start = position_;
    while (position_ < text_.size() && word_char(text_[position_]))
      ++position_;
    if (start == position_)
      fail("expected a name");
    return text_.substr(start, position_ - start);
  }

  std::string quoted() {
    expect('"');
    std::string value;
    while (position_ < text_.size() && text_[position_] != '"') {
      char c = text_[position_++];
      if (c == '\n')
        ++line_;
      if (c == '\\' && position_ < text_.size() && (text_[position_] == '\n' || text_[position_] == '\r'))
        continue;
      value += c;
    }
    if (position_ >= text_.size())
      fail("string without end");
    ++position_;
    return value;
  }

  // Value of a simple attribute, up to ';' or the end of the line
  std::string value() {
    if (peek() == '"') {
      std::string text = quoted();
      take(';');
      return text;
    }
    size_t start = position_;
    while (position_ < text_.size() && text_[position_] != ';' && text_[position_] != '\n' &&
           text_[position_] != '}')
      ++position_;
    std::string text = text_.substr(start, position_ - start);
    take(';');
    while (!text.empty() && std::isspace(static_cast<unsigned char>(text.back())))
      text.pop_back();
    return text;
  }

  std::vector<std::string> arguments() {
    expect('(');
    std::vector<std::string> found;
    while (peek() != ')') {
      if (peek() == '"') {
        found.push_back(quoted());
      } else {
        std::string item;
        while (peek() != ',' && peek() != ')') {
          if (!item.empty())
            item += ' ';
          item += peek() == '"' ? quoted() : word();
        }
        found.push_back(item);
      }
      take(',');
    }
    expect(')');
    return found;
  }

  void skip_group() {
    expect('{');
    int depth = 1;
    while (depth > 0) {
      if (position_ >= text_.size())
        fail("group without end");
      char c = text_[position_];
      if (c == '"') {
        quoted();
        continue;
      }
      if (c == '/' && position_ + 1 < text_.size() && text_[position_ + 1] == '*') {
        skip();
        continue;
      }
      if (c == '\n')
        ++line_;
      if (c == '{')
        ++depth;
      if (c == '}')
        --depth;
      ++position_;
    }
  }

  bool at_end() {
    skip();
    return position_ >= text_.size();
  }

private:
  const std::string &text_;
  std::string path_;
  size_t position_ = 0;
  int line_ = 1;
};

// Calls the handler for each statement of a group body: the name, the
// arguments of a group or complex attribute, the value of a simple attribute,
// and whether a group body follows (which the handler must read or skip).
using Handler = std::function<void(const std::string &, const std::vector<std::string> &, const std::string &, bool)>;

void statements(Scanner &scanner, const Handler &handler, bool top) {
  while (true) {
    if (top ? scanner.at_end() : scanner.peek() == '}')
      break;
    if (scanner.take(';'))
      continue;
    std::string name = scanner.word();
    if (scanner.take(':')) {
      handler(name, {}, scanner.value(), false);
    } else if (scanner.peek() == '(') {
      std::vector<std::string> arguments = scanner.arguments();
      if (scanner.peek() == '{') {
        handler(name, arguments, "", true);
      } else {
        scanner.take(';');
        handler(name, arguments, "", false);
      }
    } else {
      scanner.fail("unexpected text after '" + name + "'");
    }
  }
}

void body(Scanner &scanner, const Handler &handler) {
  scanner.expect('{');
  statements(scanner, handler, false);
  scanner.expect('}');
}

} // namespace

int CellType::pin(const std::string &name) const {
  auto found = std::find(pins.begin(), pins.end(), name);
  return found == pins.end() ? -1 : int(found - pins.begin());
}

void Library::read_liberty(const std::string &path) {
  std::string text = read_file(path);
  files.push_back(path);
  Scanner scanner(text, path);
  auto pin_handler = [&](LibertyPin &pin) {
    return [&scanner, &pin](const std::string &name, const std::vector<std::string> &, const std::string &value,
                            bool group) {
      if (group)
        scanner.skip_group();
      else if (name == "direction")
        pin.direction = value;
      else if (name == "function")
        pin.function = value;
      else if (name == "state_function")
        pin.state_function = value;
      else if (name == "clock_gate_clock_pin")
        pin.clock_gate_clock = value == "true";
      else if (name == "clock_gate_enable_pin")
        pin.clock_gate_enable = value == "true";
      else if (name == "clock_gate_test_pin")
        pin.clock_gate_test = value == "true";
      else if (name == "clock_gate_out_pin")
        pin.clock_gate_out = value == "true";
      else if (name == "internal_node")
        pin.internal = true;
    };
  };
  auto cell_handler = [&](LibertyCell &cell) {
    return [&](const std::string &name, const std::vector<std::string> &arguments, const std::string &value,
               bool group) {
      if (group && (name == "pin" || name == "bus") && !arguments.empty()) {
        LibertyPin pin;
        body(scanner, pin_handler(pin));
        for (const std::string &argument : arguments)
          cell.pins.push_back({argument, pin});
      } else if (group && name == "ff") {
        cell.has_ff = true;
        if (arguments.size() != 2)
          scanner.fail("ff of " + cell.name + " does not name two variables");
        cell.ff_state = arguments[0];
        cell.ff_complement = arguments[1];
        body(scanner, [&](const std::string &key, const std::vector<std::string> &, const std::string &text,
                          bool inner) {
          if (inner)
            scanner.skip_group();
          else if (key == "clocked_on")
            cell.clocked_on = text;
          else if (key == "next_state")
            cell.next_state = text;
          else if (key == "clear")
            cell.clear = text;
          else if (key == "preset")
            cell.preset = text;
          else if (key == "clear_preset_var1")
            cell.clear_preset_var1 = text;
          else if (key == "clear_preset_var2")
            cell.clear_preset_var2 = text;
        });
      } else if (group && name == "statetable") {
        if (arguments.size() != 2)
          scanner.fail("statetable of " + cell.name + " does not give inputs and outputs");
        cell.statetable_inputs = arguments[0];
        cell.statetable_outputs = arguments[1];
        body(scanner, [&](const std::string &key, const std::vector<std::string> &, const std::string &text,
                          bool inner) {
          if (inner)
            scanner.skip_group();
          else if (key == "table")
            cell.statetable = text;
        });
      } else if (group && name == "memory") {
        cell.has_memory = true;
        scanner.skip_group();
      } else if (group) {
        if (name == "latch" || name == "ff_bank" || name == "latch_bank")
          cell.has_latch = true;
        scanner.skip_group();
      } else if (name == "clock_gating_integrated_cell") {
        cell.clock_gating = value;
      }
    };
  };
  statements(
      scanner,
      [&](const std::string &name, const std::vector<std::string> &, const std::string &, bool group) {
        if (!group)
          return;
        if (name != "library") {
          scanner.skip_group();
          return;
        }
        body(scanner, [&](const std::string &key, const std::vector<std::string> &arguments, const std::string &,
                          bool inner) {
          if (!inner)
            return;
          if (key != "cell" || arguments.empty()) {
            scanner.skip_group();
            return;
          }
          LibertyCell cell;
          cell.name = arguments[0];
          cell.source = path;
          body(scanner, cell_handler(cell));
          liberty_[cell.name] = cell;
        });
      },
      true);
}

void Library::read_lef(const std::string &path) {
  std::string text = read_file(path);
  files.push_back(path);
  std::istringstream input(text);
  std::string line;
  LefMacro *macro = nullptr;
  std::string macro_name, pin_name, pin_direction;
  bool in_pin = false;
  int number = 0;
  while (std::getline(input, line)) {
    ++number;
    std::istringstream words(line);
    std::vector<std::string> word;
    for (std::string item; words >> item;)
      word.push_back(item);
    if (word.empty())
      continue;
    if (word[0] == "MACRO" && word.size() >= 2) {
      macro_name = word[1];
      macro = &lef_[macro_name];
      *macro = LefMacro();
      in_pin = false;
    } else if (!macro) {
      continue;
    } else if (word[0] == "CLASS" && !in_pin && word.size() >= 2) {
      macro->class_name = word[1] + (word.size() >= 3 && word[2] != ";" ? " " + word[2] : "");
    } else if (word[0] == "PIN" && word.size() >= 2) {
      pin_name = word[1];
      pin_direction = "input";
      in_pin = true;
    } else if (in_pin && word[0] == "DIRECTION" && word.size() >= 2) {
      pin_direction = word[1];
      std::transform(pin_direction.begin(), pin_direction.end(), pin_direction.begin(), ::tolower);
    } else if (in_pin && word[0] == "USE" && word.size() >= 2 && (word[1] == "POWER" || word[1] == "GROUND")) {
      pin_direction = "supply";
    } else if (word[0] == "END" && word.size() >= 2 && in_pin && word[1] == pin_name) {
      if (pin_direction != "supply")
        macro->pins.push_back({pin_name, pin_direction});
      in_pin = false;
    } else if (word[0] == "END" && word.size() >= 2 && word[1] == macro_name) {
      macro = nullptr;
    }
  }
  if (macro)
    throw Error(path + ": macro " + macro_name + " has no END");
}

void Library::finish() {
  for (auto &[name, cell] : liberty_) {
    CellType &type = cells_[name];
    type.name = name;
    try {
      auto lef = lef_.find(name);
      if (cell.has_memory) {
        if (lef == lef_.end())
          throw Error("no LEF gives the pins of macro " + name);
        build_memory(name, lef->second, type);
      } else {
        build(cell, type);
      }
    } catch (const Error &error) {
      type.kind = Kind::Unsupported;
      type.problem = error.what();
    }
  }
  for (auto &[name, macro] : lef_) {
    if (cells_.count(name))
      continue;
    CellType &type = cells_[name];
    type.name = name;
    const std::string &class_name = macro.class_name;
    if (class_name == "CORE SPACER" || class_name == "CORE WELLTAP" || class_name.rfind("ENDCAP", 0) == 0 ||
        class_name == "CORE ANTENNACELL") {
      type.kind = Kind::Physical;
    } else {
      type.kind = Kind::Unsupported;
      type.problem = "cell " + name + " has no function in the Liberty files";
    }
  }
}

const CellType *Library::find(const std::string &name) const {
  auto found = cells_.find(name);
  return found == cells_.end() ? nullptr : &found->second;
}

namespace {

void index_pins(CellType &type) {
  type.input_slot.assign(type.pins.size(), -1);
  type.output_slot.assign(type.pins.size(), -1);
  for (size_t pin = 0; pin < type.pins.size(); ++pin) {
    if (type.output[pin]) {
      type.output_slot[pin] = int(type.outputs.size());
      type.outputs.push_back(int(pin));
    } else {
      type.input_slot[pin] = int(type.inputs.size());
      type.inputs.push_back(int(pin));
    }
  }
}

} // namespace

void Library::build(const LibertyCell &cell, CellType &type) {
  const std::string &name = cell.name;
  if (cell.has_latch)
    throw Error("cell " + name + " holds a latch, which is not modelled");
  for (const auto &[pin_name, pin] : cell.pins) {
    if (pin.internal || pin.direction == "internal")
      continue;
    if (pin.direction != "input" && pin.direction != "output")
      throw Error("pin " + name + "/" + pin_name + " has direction '" + pin.direction + "'");
    type.pins.push_back(pin_name);
    type.output.push_back(pin.direction == "output");
  }
  index_pins(type);
  std::map<std::string, int> names;
  for (size_t slot = 0; slot < type.inputs.size(); ++slot)
    names[type.pins[type.inputs[slot]]] = int(slot);

  // Integrated clock gate: a latch open while the clock is low, ANDed with it
  if (!cell.statetable.empty() || !cell.clock_gating.empty()) {
    if (cell.clock_gating != "latch_posedge_precontrol" && cell.clock_gating != "latch_posedge")
      throw Error("clock gate " + name + " of kind '" + cell.clock_gating + "' is not modelled");
    std::string gated_function;
    for (const auto &[pin_name, pin] : cell.pins) {
      int index = type.pin(pin_name);
      if (pin.clock_gate_clock)
        type.clock_pin = index;
      if (pin.clock_gate_enable)
        type.enable_pin = index;
      if (pin.clock_gate_test)
        type.test_pin = index;
      if (pin.clock_gate_out) {
        type.gated_pin = index;
        gated_function = pin.state_function;
      }
    }
    if (type.clock_pin < 0 || type.enable_pin < 0 || type.gated_pin < 0 || type.outputs.size() != 1)
      throw Error("clock gate " + name + " lacks its clock, enable or gated clock pin");
    std::string function = gated_function;
    function.erase(std::remove_if(function.begin(), function.end(), ::isspace), function.end());
    const std::string &clock = type.pins[type.clock_pin];
    const std::string &latched = cell.statetable_outputs;
    if (function != clock + "&" + latched && function != latched + "&" + clock && function != clock + "*" + latched &&
        function != latched + "*" + clock)
      throw Error("clock gate " + name + " output is '" + gated_function + "', not clock and latch");

    // Latch value for each input row with the clock low, from the table
    std::istringstream header(cell.statetable_inputs);
    std::vector<int> columns;
    for (std::string column; header >> column;) {
      auto found = names.find(column);
      if (found == names.end())
        throw Error("statetable of " + name + " names unknown input " + column);
      columns.push_back(found->second);
    }
    int count = int(type.inputs.size());
    std::vector<int> table(size_t(1) << count, -1);
    std::string rows = cell.statetable;
    std::replace(rows.begin(), rows.end(), '\n', ' ');
    std::stringstream all(rows);
    for (std::string row; std::getline(all, row, ',');) {
      std::istringstream fields(row);
      std::vector<std::string> field;
      for (std::string item; fields >> item;)
        field.push_back(item);
      if (field.empty())
        continue;
      if (field.size() != columns.size() + 4 || field[columns.size()] != ":" || field[columns.size() + 2] != ":")
        throw Error("statetable row '" + row + "' of " + name + " is not understood");
      const std::string &next = field[columns.size() + 3];
      for (size_t entry = 0; entry < table.size(); ++entry) {
        bool matches = true;
        for (size_t column = 0; column < columns.size(); ++column) {
          const std::string &want = field[column];
          int bit = entry >> columns[column] & 1;
          if ((want == "L" && bit) || (want == "H" && !bit))
            matches = false;
          else if (want != "L" && want != "H" && want != "-")
            throw Error("statetable entry '" + want + "' of " + name + " is not understood");
        }
        if (!matches)
          continue;
        bool clock_high = entry >> type.input_slot[type.clock_pin] & 1;
        if (clock_high) {
          if (next != "N")
            throw Error("latch of " + name + " is not closed while the clock is high");
          continue;
        }
        if (next != "L" && next != "H")
          throw Error("latch of " + name + " does not follow its inputs while the clock is low");
        table[entry] = next == "H";
      }
    }

    // The latched value must not depend on the clock pin itself
    int clock_slot = type.input_slot[type.clock_pin];
    std::vector<int> reduced;
    std::vector<int> reduced_slots;
    for (int slot = 0; slot < count; ++slot)
      if (slot != clock_slot)
        reduced_slots.push_back(slot);
    reduced.assign(size_t(1) << reduced_slots.size(), 0);
    for (size_t entry = 0; entry < table.size(); ++entry) {
      if (entry >> clock_slot & 1)
        continue;
      if (table[entry] < 0)
        throw Error("statetable of " + name + " leaves a row with the clock low undefined");
      size_t row = 0;
      for (size_t bit = 0; bit < reduced_slots.size(); ++bit)
        row |= size_t(entry >> reduced_slots[bit] & 1) << bit;
      reduced[row] = table[entry];
    }
    Program reduced_program;
    reduced_program.inputs = int(reduced_slots.size());
    int result = compile_table(reduced, reduced_program.inputs, reduced_program);
    type.latch.inputs = count;
    auto map = [&](int reg) {
      return reg < reduced_program.inputs ? reduced_slots[reg] : reg - reduced_program.inputs + count;
    };
    for (const Step &step : reduced_program.steps)
      type.latch.steps.push_back(Step{step.op, uint8_t(map(step.left)), uint8_t(map(step.right))});
    type.latch.results.push_back(uint8_t(map(result)));
    type.kind = Kind::Gate;
    return;
  }

  // Flop
  if (cell.has_ff) {
    int count = int(type.inputs.size());
    std::string clock = cell.clocked_on;
    clock.erase(std::remove_if(clock.begin(), clock.end(), ::isspace), clock.end());
    if (clock.size() > 2 && clock.front() == '(' && clock.back() == ')')
      clock = clock.substr(1, clock.size() - 2);
    if (names.find(clock) == names.end())
      throw Error("flop " + name + " is clocked on '" + cell.clocked_on + "', which is not modelled");
    type.clock_pin = type.inputs[names[clock]];
    type.next.inputs = count;
    type.next.results.push_back(uint8_t(compile_function(cell.next_state, names, type.next)));
    type.asynchronous.inputs = count;
    if (!cell.clear.empty()) {
      type.has_clear = true;
      type.asynchronous.results.push_back(uint8_t(compile_function(cell.clear, names, type.asynchronous)));
    }
    if (!cell.preset.empty()) {
      type.has_preset = true;
      type.asynchronous.results.push_back(uint8_t(compile_function(cell.preset, names, type.asynchronous)));
    }
    auto level = [&](const std::string &text) {
      if (text == "L")
        return 0;
      if (text == "H")
        return 1;
      throw Error("flop " + name + " sets its state to '" + text + "' under clear and preset");
    };
    if (type.has_clear && type.has_preset) {
      type.clear_preset_state = level(cell.clear_preset_var1);
      type.clear_preset_complement = level(cell.clear_preset_var2);
    }
    std::map<std::string, int> state_names = names;
    state_names[cell.ff_state] = count;
    state_names[cell.ff_complement] = count + 1;
    type.function.inputs = count + 2;
    for (int pin : type.outputs) {
      std::string text;
      for (const auto &[pin_name, pin_data] : cell.pins)
        if (pin_name == type.pins[pin])
          text = pin_data.function;
      if (text.empty())
        throw Error("output " + name + "/" + type.pins[pin] + " has no function");
      type.function.results.push_back(uint8_t(compile_function(text, state_names, type.function)));
    }
    type.kind = Kind::Flop;
    return;
  }

  // Combinational cell, ties included
  type.function.inputs = int(type.inputs.size());
  if (type.outputs.empty())
    throw Error("cell " + name + " has no output");
  for (int pin : type.outputs) {
    std::string text;
    for (const auto &[pin_name, pin_data] : cell.pins)
      if (pin_name == type.pins[pin])
        text = pin_data.function;
    if (text.empty())
      throw Error("cell " + name + " has no function for output " + type.pins[pin]);
    type.function.results.push_back(uint8_t(compile_function(text, names, type.function)));
  }
  type.kind = Kind::Logic;
}

void Library::build_memory(const std::string &name, const LefMacro &macro, CellType &type) {
  std::regex bit("(\\w+)\\[(\\d+)\\]");
  std::map<std::string, std::map<int, int>> buses;
  for (const auto &[pin_name, direction] : macro.pins) {
    if (direction != "input" && direction != "output")
      throw Error("macro pin " + name + "/" + pin_name + " has direction " + direction);
    type.pins.push_back(pin_name);
    type.output.push_back(direction == "output");
    std::smatch match;
    if (std::regex_match(pin_name, match, bit))
      buses[match[1]][std::stoi(match[2])] = int(type.pins.size()) - 1;
  }
  index_pins(type);
  auto bus = [&](const std::string &bus_name, bool output) {
    std::vector<int> bits;
    auto found = buses.find(bus_name);
    if (found == buses.end())
      throw Error("macro " + name + " has no pins " + bus_name + "[*], so the SRAM model does not fit");
    int index = 0;
    for (const auto &[position, pin] : found->second) {
      if (position != index++ || type.output[pin] != output)
        throw Error("macro " + name + " bus " + bus_name + " does not fit the SRAM model");
      bits.push_back(pin);
    }
    return bits;
  };
  auto single = [&](const std::string &pin_name) {
    int pin = type.pin(pin_name);
    if (pin < 0 || type.output[pin])
      throw Error("macro " + name + " has no input " + pin_name + ", so the SRAM model does not fit");
    return pin;
  };
  type.clock = single("clk");
  type.chip_enable = single("ce_in");
  type.write_enable = single("we_in");
  type.address = bus("addr_in", false);
  type.write_data = bus("wd_in", false);
  type.read_data = bus("rd_out", true);
  type.width = int(type.read_data.size());
  if (int(type.write_data.size()) != type.width)
    throw Error("macro " + name + " reads and writes words of different widths");
  size_t modelled = 3 + type.address.size() + 2 * type.read_data.size();
  if (modelled != type.pins.size())
    throw Error("macro " + name + " has pins that the SRAM model does not know");
  type.words = 1 << type.address.size();
  type.kind = Kind::Memory;
}

} // namespace atpg
