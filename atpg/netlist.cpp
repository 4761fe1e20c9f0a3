#include "netlist.hpp"

#include <cctype>
#include <functional>
#include <map>
#include <memory>
#include <unordered_map>

namespace atpg {

namespace {

enum class Token { Name, Number, Constant, Symbol, End };

struct Item {
  Token kind;
  std::string text;
  int line;
};

class Lexer {
public:
  Lexer(const std::string &text, const std::string &path) : text_(text), path_(path) {}

  Item next() {
    skip();
    if (position_ >= text_.size())
      return {Token::End, "", line_};
    char c = text_[position_];
    size_t start = position_;
    if (c == '\\') {
      while (position_ < text_.size() && !std::isspace(static_cast<unsigned char>(text_[position_])))
        ++position_;
      return {Token::Name, text_.substr(start + 1, position_ - start - 1), line_};
    }
    if (std::isalpha(static_cast<unsigned char>(c)) || c == '_') {
      while (position_ < text_.size() &&
             (std::isalnum(static_cast<unsigned char>(text_[position_])) || text_[position_] == '_' ||
              text_[position_] == '$'))
        ++position_;
      return {Token::Name, text_.substr(start, position_ - start), line_};
    }
    if (std::isdigit(static_cast<unsigned char>(c)) || c == '\'') {
      while (position_ < text_.size() && std::isdigit(static_cast<unsigned char>(text_[position_])))
        ++position_;
      if (position_ < text_.size() && text_[position_] == '\'') {
        ++position_;
        while (position_ < text_.size() && (std::isalnum(static_cast<unsigned char>(text_[position_])) ||
                                            text_[position_] == '_' || text_[position_] == '?'))
          ++position_;
        return {Token::Constant, text_.substr(start, position_ - start), line_};
      }
      return {Token::Number, text_.substr(start, position_ - start), line_};
    }
    ++position_;
    return {Token::Symbol, std::string(1, c), line_};
  }

private:
  const std::string &text_;
  std::string path_;
  size_t position_ = 0;
  int line_ = 1;

  void skip() {
    while (position_ < text_.size()) {
      char c = text_[position_];
      if (c == '\n') {
        ++line_;
        ++position_;
      } else if (std::isspace(static_cast<unsigned char>(c))) {
        ++position_;
      } else if (c == '/' && position_ + 1 < text_.size() && text_[position_ + 1] == '/') {
        while (position_ < text_.size() && text_[position_] != '\n')
          ++position_;
      } else if (c == '/' && position_ + 1 < text_.size() && text_[position_ + 1] == '*') {
        size_t end = text_.find("*/", position_ + 2);
        if (end == std::string::npos)
          throw Error(path_ + ":" + std::to_string(line_) + ": comment without end");
        for (size_t k = position_; k < end; ++k)
          line_ += text_[k] == '\n';
        position_ = end + 2;
      } else if (c == '`') {
        while (position_ < text_.size() && text_[position_] != '\n')
          ++position_;
      } else if (c == '(' && position_ + 1 < text_.size() && text_[position_ + 1] == '*') {
        size_t end = text_.find("*)", position_ + 2);
        if (end == std::string::npos)
          throw Error(path_ + ":" + std::to_string(line_) + ": attribute without end");
        position_ = end + 2;
      } else {
        break;
      }
    }
  }
};

// Bit of a connection: a net bit name, or a constant as '0, '1 or 'x
using Bits = std::vector<std::string>;

struct Range {
  int high = 0;
  int low = 0;
  bool vector = false;
};

struct Instance {
  std::string master;
  std::string name;
  std::vector<std::pair<std::string, Bits>> connections;
  int line = 0;
};

struct Module {
  std::string name;
  std::string path;
  std::vector<std::string> port_order;
  std::map<std::string, Range> ranges;
  std::map<std::string, std::string> directions;
  std::vector<std::pair<Bits, Bits>> assigns;
  std::vector<Instance> instances;

  Bits bits(const std::string &name) const {
    auto found = ranges.find(name);
    if (found == ranges.end() || !found->second.vector)
      return {name};
    Bits result;
    const Range &range = found->second;
    int step = range.high >= range.low ? -1 : 1;
    for (int index = range.high;; index += step) {
      result.push_back(name + "[" + std::to_string(index) + "]");
      if (index == range.low)
        break;
    }
    return result;
  }
};

class Parser {
public:
  Parser(const std::string &text, const std::string &path) : lexer_(text, path), path_(path) { advance(); }

  std::vector<Module> modules() {
    std::vector<Module> found;
    while (current_.kind != Token::End) {
      expect("module");
      Module module;
      module.path = path_;
      module.name = name();
      if (accept("#"))
        fail("parameterized modules are not read");
      if (accept("(")) {
        while (!accept(")")) {
          if (is("input") || is("output") || is("inout"))
            fail("ANSI port declarations are not read");
          module.port_order.push_back(name());
          accept(",");
        }
      }
      expect(";");
      while (!accept("endmodule"))
        statement(module);
      found.push_back(std::move(module));
    }
    return found;
  }

private:
  Lexer lexer_;
  std::string path_;
  Item current_;

  [[noreturn]] void fail(const std::string &what) {
    throw Error(path_ + ":" + std::to_string(current_.line) + ": " + what);
  }
  void advance() { current_ = lexer_.next(); }
  bool is(const std::string &text) const {
    return (current_.kind == Token::Name || current_.kind == Token::Symbol) && current_.text == text;
  }
  bool accept(const std::string &text) {
    if (!is(text))
      return false;
    advance();
    return true;
  }
  void expect(const std::string &text) {
    if (!accept(text))
      fail("expected '" + text + "', found '" + current_.text + "'");
  }
  std::string name() {
    if (current_.kind != Token::Name)
      fail("expected a name, found '" + current_.text + "'");
    std::string text = current_.text;
    advance();
    return text;
  }
  int number() {
    if (current_.kind != Token::Number)
      fail("expected a number, found '" + current_.text + "'");
    int value = std::stoi(current_.text);
    advance();
    return value;
  }

  void statement(Module &module) {
    if (is("input") || is("output") || is("inout") || is("wire")) {
      std::string word = current_.text;
      advance();
      if (word == "inout")
        fail("inout ports are not modelled");
      Range range;
      if (accept("[")) {
        range.high = number();
        expect(":");
        range.low = number();
        expect("]");
        range.vector = true;
      }
      while (true) {
        std::string declared = name();
        if (range.vector || !module.ranges.count(declared))
          module.ranges[declared] = range;
        if (word != "wire")
          module.directions[declared] = word;
        if (accept(";"))
          return;
        expect(",");
      }
    }
    if (accept("assign")) {
      Bits left = expression(module);
      expect("=");
      Bits right = expression(module);
      expect(";");
      if (left.size() != right.size())
        fail("assignment of " + std::to_string(right.size()) + " bits to " + std::to_string(left.size()));
      module.assigns.push_back({left, right});
      return;
    }
    Instance instance;
    instance.line = current_.line;
    instance.master = name();
    if (accept("#"))
      fail("instance parameters are not read");
    instance.name = name();
    expect("(");
    while (!accept(")")) {
      expect(".");
      std::string pin = name();
      expect("(");
      Bits bits;
      if (!is(")"))
        bits = expression(module);
      expect(")");
      instance.connections.push_back({pin, bits});
      accept(",");
    }
    expect(";");
    module.instances.push_back(std::move(instance));
  }

  Bits expression(Module &module) {
    if (accept("{")) {
      Bits bits;
      while (true) {
        Bits part = expression(module);
        bits.insert(bits.end(), part.begin(), part.end());
        if (accept("}"))
          return bits;
        expect(",");
      }
    }
    if (current_.kind == Token::Constant) {
      std::string text = current_.text;
      advance();
      size_t quote = text.find('\'');
      int width = quote == 0 ? 1 : std::stoi(text.substr(0, quote));
      char base = char(std::tolower(text[quote + 1]));
      std::string digits;
      for (char c : text.substr(quote + 2))
        if (c != '_')
          digits += char(std::tolower(c));
      Bits value;
      if (base == 'b') {
        for (char c : digits)
          value.push_back(std::string("'") + (c == '1' ? '1' : c == '0' ? '0' : 'x'));
      } else if (base == 'h') {
        for (char c : digits) {
          int nibble = std::isdigit(static_cast<unsigned char>(c)) ? c - '0' : c >= 'a' && c <= 'f' ? c - 'a' + 10 : -1;
          for (int bit = 3; bit >= 0; --bit)
            value.push_back(nibble < 0 ? "'x" : std::string("'") + char('0' + (nibble >> bit & 1)));
        }
      } else if (base == 'd') {
        unsigned long long number = std::stoull(digits);
        for (int bit = width - 1; bit >= 0; --bit)
          value.push_back(std::string("'") + char('0' + (bit < 64 ? (number >> bit & 1) : 0)));
      } else {
        fail("constant '" + text + "' is not understood");
      }
      while (int(value.size()) < width)
        value.insert(value.begin(), "'0");
      if (int(value.size()) > width)
        value.erase(value.begin(), value.end() - width);
      return value;
    }
    std::string base = name();
    if (!accept("["))
      return module.bits(base);
    int high = number();
    int low = high;
    if (accept(":"))
      low = number();
    expect("]");
    Bits bits;
    int step = high >= low ? -1 : 1;
    for (int index = high;; index += step) {
      bits.push_back(base + "[" + std::to_string(index) + "]");
      if (index == low)
        break;
    }
    return bits;
  }
};

class Flattener {
public:
  Flattener(const std::map<std::string, Module> &modules, const Library &library, Design &design)
      : modules_(modules), library_(library), design_(design) {}

  void run(const std::string &top) {
    auto found = modules_.find(top);
    if (found == modules_.end())
      throw Error("no netlist holds module " + top);
    const Module &module = found->second;
    design_.top = top;
    design_.constant[0] = new_net("constant 0");
    design_.constant[1] = new_net("constant 1");
    design_.blocks.push_back("");
    design_.block_modules.push_back(top);
    std::unordered_map<std::string, int> nets;
    for (const std::string &port : module.port_order) {
      auto direction = module.directions.find(port);
      if (direction == module.directions.end())
        throw Error(module.path + ": port " + port + " of " + top + " has no direction");
      for (const std::string &bit : module.bits(port)) {
        int net = new_net(bit);
        nets[bit] = net;
        design_.ports.push_back(Port{bit, net, direction->second == "input"});
      }
    }
    instantiate(module, "", 0, nets, 0);

    // Every net on its representative after the assignments
    for (Cell &cell : design_.cells)
      for (int &net : cell.nets)
        if (net >= 0)
          net = find(net);
    for (Port &port : design_.ports)
      port.net = find(port.net);
    for (int &net : design_.constant)
      net = find(net);
  }

private:
  const std::map<std::string, Module> &modules_;
  const Library &library_;
  Design &design_;
  std::vector<int> parent_;

  int new_net(const std::string &name) {
    design_.net_names.push_back(name);
    parent_.push_back(int(parent_.size()));
    return int(parent_.size()) - 1;
  }

  int find(int net) {
    while (parent_[net] != net) {
      parent_[net] = parent_[parent_[net]];
      net = parent_[net];
    }
    return net;
  }

  void join(int left, int right) {
    left = find(left);
    right = find(right);
    if (left == right)
      return;
    if (left == design_.constant[0] || left == design_.constant[1])
      std::swap(left, right);
    parent_[left] = right;
  }

  int net_of(const std::string &bit, const std::string &prefix, std::unordered_map<std::string, int> &nets) {
    if (bit[0] == '\'') {
      if (bit == "'0")
        return design_.constant[0];
      if (bit == "'1")
        return design_.constant[1];
      return -1;
    }
    auto found = nets.find(bit);
    if (found != nets.end())
      return found->second;
    int net = new_net(prefix + bit);
    nets[bit] = net;
    return net;
  }

  void instantiate(const Module &module, const std::string &prefix, int block,
                   std::unordered_map<std::string, int> &nets, int depth) {
    if (depth > 16)
      throw Error("module " + module.name + " instantiates itself");
    for (const auto &[left, right] : module.assigns) {
      for (size_t bit = 0; bit < left.size(); ++bit) {
        int target = net_of(left[bit], prefix, nets);
        int source = net_of(right[bit], prefix, nets);
        if (target < 0)
          throw Error(module.path + ": assignment to a constant in " + module.name);
        if (source < 0)
          throw Error(module.path + ": net " + prefix + left[bit] + " is assigned an unknown constant");
        join(target, source);
      }
    }
    for (const Instance &instance : module.instances) {
      auto child = modules_.find(instance.master);
      std::string where = module.path + ":" + std::to_string(instance.line) + ": ";
      if (child != modules_.end()) {
        const Module &inner = child->second;
        std::unordered_map<std::string, int> inner_nets;
        std::string path = prefix + instance.name;
        for (const auto &[pin, bits] : instance.connections) {
          if (!inner.directions.count(pin))
            throw Error(where + "module " + inner.name + " has no port " + pin);
          Bits inner_bits = inner.bits(pin);
          if (!bits.empty() && bits.size() != inner_bits.size())
            throw Error(where + instance.name + "." + pin + " connects " + std::to_string(bits.size()) +
                        " bits to " + std::to_string(inner_bits.size()));
          for (size_t bit = 0; bit < bits.size(); ++bit) {
            int net = net_of(bits[bit], prefix, nets);
            if (net < 0)
              throw Error(where + instance.name + "." + pin + " is tied to an unknown constant");
            inner_nets[inner_bits[bit]] = net;
          }
        }
        design_.blocks.push_back(path);
        design_.block_modules.push_back(inner.name);
        instantiate(inner, path + "/", int(design_.blocks.size()) - 1, inner_nets, depth + 1);
        continue;
      }
      const CellType *type = library_.find(instance.master);
      if (!type)
        throw Error(where + "cell " + instance.master + " of " + prefix + instance.name +
                    " has no function in the Liberty files and no LEF view");
      if (type->kind == Kind::Unsupported)
        throw Error(where + prefix + instance.name + ": " + type->problem);
      Cell cell;
      cell.name = prefix + instance.name;
      cell.type = type;
      cell.block = block;
      cell.nets.assign(type->pins.size(), -1);
      if (type->kind == Kind::Physical) {
        design_.cells.push_back(std::move(cell));
        continue;
      }
      for (const auto &[pin, bits] : instance.connections) {
        std::vector<int> pins;
        int single = type->pin(pin);
        if (single >= 0) {
          pins.push_back(single);
        } else {
          for (int index = int(bits.size()) - 1; index >= 0; --index) {
            int bit = type->pin(pin + "[" + std::to_string(index) + "]");
            if (bit < 0)
              throw Error(where + "cell " + type->name + " has no pin " + pin + " of " + std::to_string(bits.size()) +
                          " bits");
            pins.push_back(bit);
          }
          if (bits.empty() || type->pin(pin + "[" + std::to_string(bits.size()) + "]") >= 0)
            throw Error(where + "pin " + pin + " of " + cell.name + " is connected with the wrong width");
        }
        if (bits.size() != pins.size() && !bits.empty())
          throw Error(where + "pin " + pin + " of " + cell.name + " is connected with the wrong width");
        for (size_t bit = 0; bit < bits.size(); ++bit) {
          if (cell.nets[pins[bit]] >= 0)
            throw Error(where + "pin " + type->pins[pins[bit]] + " of " + cell.name + " is connected twice");
          cell.nets[pins[bit]] = net_of(bits[bit], prefix, nets);
        }
      }
      design_.cells.push_back(std::move(cell));
    }
  }
};

} // namespace

Design read_design(const std::vector<std::string> &netlists, const std::string &top, const Library &library) {
  std::map<std::string, Module> modules;
  for (const std::string &path : netlists) {
    std::string text = read_file(path);
    for (Module &module : Parser(text, path).modules()) {
      if (modules.count(module.name))
        throw Error(path + ": module " + module.name + " is defined twice");
      std::string name = module.name;
      modules[name] = std::move(module);
    }
  }
  Design design;
  Flattener(modules, library, design).run(top);
  return design;
}

} // namespace atpg
