#include "model.hpp"

#include <algorithm>
#include <fstream>
#include <map>
#include <set>
#include <sstream>

namespace atpg {

const char *const class_names[ClassCount] = {"--", "DC", "DT", "UT", "UU", "UR", "PB", "SR", "MA", "UD", "ND"};

namespace {

std::string base_name(const std::string &bit) {
  size_t bracket = bit.find('[');
  return bracket == std::string::npos ? bit : bit.substr(0, bracket);
}

int bit_index(const std::string &bit) {
  size_t bracket = bit.find('[');
  return bracket == std::string::npos ? 0 : std::stoi(bit.substr(bracket + 1));
}

bool ends_with(const std::string &text, const std::string &tail) {
  return text.size() >= tail.size() && text.compare(text.size() - tail.size(), tail.size(), tail) == 0;
}

} // namespace

bool glob_match(const std::string &pattern, const std::string &text) {
  size_t p = 0, t = 0, star = std::string::npos, mark = 0;
  while (t < text.size()) {
    if (p < pattern.size() && (pattern[p] == '?' || pattern[p] == text[t])) {
      ++p;
      ++t;
    } else if (p < pattern.size() && pattern[p] == '*') {
      star = p++;
      mark = t;
    } else if (star != std::string::npos) {
      p = star + 1;
      t = ++mark;
    } else {
      return false;
    }
  }
  while (p < pattern.size() && pattern[p] == '*')
    ++p;
  return p == pattern.size();
}

Model::Model(const Design &design, const std::vector<std::string> &clock_names) : design(design) {
  nets = int(design.net_names.size());
  classify_ports(clock_names);
  connect();
  trace_clocks();
  sort_cells();
}

void Model::classify_ports(const std::vector<std::string> &clock_names) {
  output_port.assign(nets, -1);
  output_ports.assign(nets, {});
  input_port.assign(nets, -1);
  for (const std::string &clock : clock_names) {
    for (size_t port = 0; port < design.ports.size(); ++port) {
      if (design.ports[port].name == clock && design.ports[port].input) {
        domains.push_back(clock);
        domain_port.push_back(int(port));
      }
    }
  }
  if (domains.empty())
    throw Error("the level has none of the clock inputs given");
  for (size_t port = 0; port < design.ports.size(); ++port) {
    const Port &item = design.ports[port];
    std::string base = base_name(item.name);
    PortRole kind;
    if (item.input) {
      if (std::find(domain_port.begin(), domain_port.end(), int(port)) != domain_port.end())
        kind = PortRole::Clock;
      else if (base == "scan_in")
        kind = PortRole::ScanIn;
      else if (base == "scan_en")
        kind = PortRole::ScanEnable;
      else if (base == "test_mode")
        kind = PortRole::TestMode;
      else if (ends_with(base, "rst_n"))
        kind = PortRole::Reset;
      else
        kind = PortRole::Capture;
      if (kind == PortRole::Reset || kind == PortRole::Capture)
        capture_inputs.push_back(int(port));
      if (kind == PortRole::ScanIn)
        scan_in_ports.push_back(int(port));
      input_port[item.net] = int(port);
    } else {
      kind = base == "scan_out" ? PortRole::ScanOut : PortRole::Output;
      if (kind == PortRole::Output)
        compared_outputs.push_back(int(port));
      else
        scan_out_ports.push_back(int(port));
      if (output_port[item.net] >= 0 && kind == PortRole::ScanOut)
        throw Error("scan output " + item.name + " shares its net with another output");
      if (output_port[item.net] < 0 || kind == PortRole::ScanOut)
        output_port[item.net] = int(port);
      output_ports[item.net].push_back(int(port));
    }
    port_role.push_back(kind);
  }
  int enables = 0, tests = 0;
  for (PortRole kind : port_role) {
    enables += kind == PortRole::ScanEnable;
    tests += kind == PortRole::TestMode;
  }
  if (enables != 1 || tests != 1)
    throw Error("the level needs exactly one scan_en and one test_mode input");
  if (scan_in_ports.empty() || scan_out_ports.empty())
    throw Error("the level has no scan_in or scan_out ports");
}

Value Model::port_value(int port, Mode mode, int domain) const {
  switch (port_role[port]) {
  case PortRole::Clock:
    return known(mode == Mode::Shift || domain_port[domain] == port);
  case PortRole::ScanIn:
    return mode == Mode::Shift ? unknown() : known(false);
  case PortRole::ScanEnable:
    return known(mode == Mode::Shift);
  case PortRole::TestMode:
    return known(true);
  case PortRole::Reset:
    return mode == Mode::Shift ? known(true) : unknown();
  case PortRole::Capture:
    return mode == Mode::Shift ? known(false) : unknown();
  default:
    return unknown();
  }
}

void Model::connect() {
  int cells = int(design.cells.size());
  driver_cell.assign(nets, -1);
  driver_pin.assign(nets, -1);
  role.assign(cells, Role::Physical);
  std::vector<bool> port_driven(nets, false);
  for (const Port &port : design.ports)
    if (port.input)
      port_driven[port.net] = true;
  port_driven[design.constant[0]] = port_driven[design.constant[1]] = true;
  std::vector<int> counts(nets + 1, 0);
  pin_start.assign(cells + 1, 0);
  for (int cell = 0; cell < cells; ++cell) {
    const Cell &item = design.cells[cell];
    const CellType &type = *item.type;
    pin_start[cell + 1] = pin_start[cell] + int(type.pins.size());
    switch (type.kind) {
    case Kind::Logic: role[cell] = Role::Logic; break;
    case Kind::Flop: role[cell] = Role::Flop; break;
    case Kind::Gate: role[cell] = Role::Gate; break;
    case Kind::Memory: role[cell] = Role::Memory; break;
    default: role[cell] = Role::Physical; break;
    }
    for (size_t pin = 0; pin < type.pins.size(); ++pin) {
      int net = item.nets[pin];
      if (net < 0)
        continue;
      if (type.output[pin]) {
        if (port_driven[net])
          throw Error("output " + item.name + "/" + type.pins[pin] + " drives an input port or a constant (" +
                      design.net_names[net] + ")");
        if (driver_cell[net] >= 0)
          throw Error("net " + design.net_names[net] + " has two drivers, " + design.cells[driver_cell[net]].name +
                      " and " + item.name);
        driver_cell[net] = cell;
        driver_pin[net] = int(pin);
      } else {
        ++counts[net];
      }
    }
  }
  load_start.assign(nets + 1, 0);
  for (int net = 0; net < nets; ++net)
    load_start[net + 1] = load_start[net] + counts[net];
  loads.resize(load_start[nets]);
  std::vector<int> fill(load_start.begin(), load_start.end() - 1);
  for (int cell = 0; cell < cells; ++cell) {
    const Cell &item = design.cells[cell];
    for (size_t pin = 0; pin < item.nets.size(); ++pin) {
      int net = item.nets[pin];
      if (net >= 0 && !item.type->output[pin])
        loads[fill[net]++] = {cell, int(pin)};
    }
  }
  for (int net = 0; net < nets; ++net) {
    bool used = load_start[net + 1] > load_start[net] || output_port[net] >= 0;
    if (used && driver_cell[net] < 0 && !port_driven[net])
      throw Error("net " + design.net_names[net] + " has loads but no driver");
  }

  // Pins that act within the frame: every input of a logic cell or gate, and
  // the asynchronous inputs of a flop
  combinational_input.assign(pin_start[cells], 0);
  for (int cell = 0; cell < cells; ++cell) {
    const CellType &type = *design.cells[cell].type;
    for (int pin : type.inputs) {
      bool within = false;
      if (role[cell] == Role::Logic || role[cell] == Role::Gate) {
        within = true;
      } else if (role[cell] == Role::Flop) {
        int slot = type.input_slot[pin];
        std::vector<bool> reached(type.asynchronous.registers(), false);
        reached[slot] = true;
        int target = type.asynchronous.inputs;
        for (const Step &step : type.asynchronous.steps) {
          bool uses = (step.op == OpNot || step.op == OpCopy) ? reached[step.left]
                      : (step.op == OpZero || step.op == OpOne) ? false
                                                              : reached[step.left] || reached[step.right];
          reached[target++] = uses;
        }
        for (uint8_t result : type.asynchronous.results)
          within = within || reached[result];
      }
      combinational_input[pin_start[cell] + pin] = within;
    }
  }
}

bool Model::pin_is_clock(int cell, int pin) const {
  int net = design.cells[cell].nets[pin];
  if (is_clock_net(net))
    return true;
  const CellType &type = *design.cells[cell].type;
  switch (role[cell]) {
  case Role::ClockBuffer: return true;
  case Role::Gate: return pin == type.clock_pin || pin == type.gated_pin;
  case Role::ScanFlop:
  case Role::Flop: return pin == type.clock_pin;
  case Role::Memory: return pin == type.clock;
  default: return false;
  }
}

void Model::trace_clocks() {
  clock_domain.assign(nets, -1);
  std::vector<int> frontier;
  for (size_t domain = 0; domain < domains.size(); ++domain) {
    int net = design.ports[domain_port[domain]].net;
    clock_domain[net] = int(domain);
    frontier.push_back(net);
  }
  while (!frontier.empty()) {
    int net = frontier.back();
    frontier.pop_back();
    int domain = clock_domain[net];
    if (output_port[net] >= 0)
      throw Error("clock net " + design.net_names[net] + " drives output " + design.ports[output_port[net]].name);
    for (int k = load_start[net]; k < load_start[net + 1]; ++k) {
      auto [cell, pin] = loads[k];
      const Cell &item = design.cells[cell];
      const CellType &type = *item.type;
      int next = -1;
      if (role[cell] == Role::Logic || role[cell] == Role::ClockBuffer) {
        bool buffer = type.inputs.size() == 1 && type.outputs.size() == 1;
        if (buffer) {
          Value reg[256];
          reg[0] = Value{1, 2};
          run(type.function, reg);
          const Value &out = reg[type.function.results[0]];
          if (out.one == 2 && out.zero == 1)
            throw Error("clock path through inverter " + item.name + " is not modelled");
          buffer = out.one == 1 && out.zero == 2;
        }
        if (!buffer)
          throw Error("clock net " + design.net_names[net] + " reaches logic input " + item.name + "/" + type.pins[pin]);
        role[cell] = Role::ClockBuffer;
        next = item.nets[type.outputs[0]];
      } else if (role[cell] == Role::Gate && pin == type.clock_pin) {
        next = item.nets[type.gated_pin];
      } else if (role[cell] == Role::Flop && pin == type.clock_pin) {
        continue;
      } else if (role[cell] == Role::Memory && pin == type.clock) {
        continue;
      } else {
        throw Error("clock net " + design.net_names[net] + " reaches data pin " + item.name + "/" + type.pins[pin]);
      }
      if (next < 0)
        continue;
      if (clock_domain[next] >= 0 && clock_domain[next] != domain)
        throw Error("clock net " + design.net_names[next] + " is reached from two clocks");
      if (clock_domain[next] < 0) {
        clock_domain[next] = domain;
        frontier.push_back(next);
      }
    }
  }

  // Every clock pin on a traced clock
  for (size_t cell = 0; cell < design.cells.size(); ++cell) {
    const Cell &item = design.cells[cell];
    const CellType &type = *item.type;
    int pin = role[cell] == Role::Gate ? type.clock_pin
              : role[cell] == Role::Flop ? type.clock_pin
              : role[cell] == Role::Memory ? type.clock
                                            : -1;
    if (pin < 0)
      continue;
    if (!is_clock_net(item.nets[pin]))
      throw Error("clock pin " + item.name + "/" + type.pins[pin] + " does not trace back to " + domains[0] +
                  (domains.size() > 1 ? " or " + domains[1] : ""));
  }
  state_of.assign(design.cells.size(), -1);
  memory_of.assign(design.cells.size(), -1);
  for (size_t cell = 0; cell < design.cells.size(); ++cell) {
    if (role[cell] == Role::Flop) {
      state_of[cell] = int(flops.size());
      flops.push_back(int(cell));
      flop_domain.push_back(clock_domain[design.cells[cell].nets[design.cells[cell].type->clock_pin]]);
    } else if (role[cell] == Role::Memory) {
      memory_of[cell] = int(memories.size());
      memories.push_back(int(cell));
    } else if (role[cell] == Role::Gate) {
      gates.push_back(int(cell));
    }
  }
}

void Model::sort_cells() {
  int cells = int(design.cells.size());
  std::vector<int> pending(cells, 0);
  for (int cell = 0; cell < cells; ++cell) {
    if (role[cell] == Role::Physical)
      continue;
    const Cell &item = design.cells[cell];
    for (int pin : item.type->inputs) {
      int net = item.nets[pin];
      if (net >= 0 && combinational_input[pin_start[cell] + pin] && driver_cell[net] >= 0)
        ++pending[cell];
    }
  }
  order.clear();
  for (int cell = 0; cell < cells; ++cell)
    if (role[cell] != Role::Physical && pending[cell] == 0)
      order.push_back(cell);
  for (size_t next = 0; next < order.size(); ++next) {
    const Cell &item = design.cells[order[next]];
    for (int pin : item.type->outputs) {
      int net = item.nets[pin];
      if (net < 0)
        continue;
      for (int k = load_start[net]; k < load_start[net + 1]; ++k) {
        auto [load, load_pin] = loads[k];
        if (combinational_input[pin_start[load] + load_pin] && --pending[load] == 0)
          order.push_back(load);
      }
    }
  }
  position.assign(cells, -1);
  for (size_t index = 0; index < order.size(); ++index)
    position[order[index]] = int(index);
  for (int cell = 0; cell < cells; ++cell)
    if (role[cell] != Role::Physical && position[cell] < 0)
      throw Error("combinational loop through " + design.cells[cell].name);
}

void Model::trace_chains() {
  const int depth_limit = 64;
  std::vector<bool> on_chain(design.cells.size(), false);
  auto scan_type = [&](int cell) {
    const CellType &type = *design.cells[cell].type;
    return role[cell] == Role::Flop && type.pin("SI") >= 0 && type.pin("SE") >= 0 && !type.has_clear &&
           !type.has_preset;
  };

  // Inversion from a pin of a logic cell to its output with the other inputs
  // at their shift values: -1 when the cell does not pass the pin
  auto passing = [&](int cell, int pin) {
    const Cell &item = design.cells[cell];
    const CellType &type = *item.type;
    if (role[cell] != Role::Logic || type.outputs.size() != 1)
      return -1;
    Value reg[256];
    for (size_t slot = 0; slot < type.inputs.size(); ++slot) {
      int net = item.nets[type.inputs[slot]];
      reg[slot] = net < 0 ? unknown() : shift_constant[net];
    }
    reg[type.input_slot[pin]] = Value{1, 2};
    run(type.function, reg);
    const Value &out = reg[type.function.results[0]];
    if (out.one == 1 && out.zero == 2)
      return 0;
    if (out.one == 2 && out.zero == 1)
      return 1;
    return -1;
  };

  // Inversions of a scan flop from SI to its state, and from its state to its output
  auto flop_inversion = [&](int cell, int &output_net) {
    const Cell &item = design.cells[cell];
    const CellType &type = *item.type;
    Value reg[256];
    for (size_t slot = 0; slot < type.inputs.size(); ++slot) {
      int net = item.nets[type.inputs[slot]];
      reg[slot] = net < 0 ? unknown() : shift_constant[net];
    }
    reg[type.input_slot[type.pin("SI")]] = Value{1, 2};
    run(type.next, reg);
    Value state = reg[type.next.results[0]];
    int next_invert = state.one == 1 && state.zero == 2 ? 0 : state.one == 2 && state.zero == 1 ? 1 : -1;
    if (next_invert < 0)
      throw Error("scan flop " + item.name + " does not take SI while shifting");
    output_net = -1;
    int output_invert = -1;
    for (size_t slot = 0; slot < type.outputs.size(); ++slot) {
      int net = item.nets[type.outputs[slot]];
      if (net < 0)
        continue;
      if (output_net >= 0)
        throw Error("scan flop " + item.name + " drives two outputs");
      reg[type.inputs.size()] = Value{1, 2};
      reg[type.inputs.size() + 1] = Value{2, 1};
      run(type.function, reg);
      const Value &out = reg[type.function.results[slot]];
      output_invert = out.one == 1 && out.zero == 2 ? 0 : out.one == 2 && out.zero == 1 ? 1 : -1;
      output_net = net;
    }
    if (output_net < 0 || output_invert < 0)
      throw Error("scan flop " + item.name + " has no output that follows its state");
    return std::make_pair(next_invert, output_invert);
  };

  struct Found {
    int cell;  // flop, or -1 for a scan output
    int port;
    int invert;
  };
  auto successors = [&](int start) {
    std::vector<Found> found;
    std::set<int> seen;
    std::vector<std::pair<int, int>> frontier = {{start, 0}};
    for (int level = 0; level < depth_limit && !frontier.empty(); ++level) {
      std::vector<std::pair<int, int>> following;
      for (auto [net, invert] : frontier) {
        if (!seen.insert(net).second)
          continue;
        if (output_port[net] >= 0 && port_role[output_port[net]] == PortRole::ScanOut)
          found.push_back({-1, output_port[net], invert});
        for (int k = load_start[net]; k < load_start[net + 1]; ++k) {
          auto [cell, pin] = loads[k];
          if (scan_type(cell) && design.cells[cell].type->pins[pin] == "SI") {
            found.push_back({cell, -1, invert});
            continue;
          }
          int flip = passing(cell, pin);
          if (flip >= 0) {
            int out = design.cells[cell].nets[design.cells[cell].type->outputs[0]];
            if (out >= 0)
              following.push_back({out, invert ^ flip});
          }
        }
      }
      frontier = following;
    }
    return found;
  };

  for (int port : scan_in_ports) {
    Chain chain;
    chain.index = bit_index(design.ports[port].name);
    chain.in_port = port;
    std::vector<int> next_invert, output_invert, path_invert;
    int net = design.ports[port].net;
    while (true) {
      std::vector<Found> found = successors(net);
      std::string after = chain.flops.empty() ? design.ports[port].name : design.cells[chain.flops.back()].name;
      if (found.size() != 1)
        throw Error("the chain from " + design.ports[port].name + " reaches " +
                    (found.empty() ? std::string("no scan flop or scan output") : std::to_string(found.size()) + " elements") +
                    " after " + after);
      path_invert.push_back(found[0].invert);
      if (found[0].cell < 0) {
        chain.out_port = found[0].port;
        break;
      }
      int cell = found[0].cell;
      if (on_chain[cell])
        throw Error("scan flop " + design.cells[cell].name + " is reached twice, after " + after);
      on_chain[cell] = true;
      chain.flops.push_back(cell);
      auto [into, out] = flop_inversion(cell, net);
      next_invert.push_back(into);
      output_invert.push_back(out);
    }
    if (chain.flops.empty())
      throw Error("the chain from " + design.ports[port].name + " holds no flop");
    size_t length = chain.flops.size();
    chain.load_invert.resize(length);
    chain.unload_invert.resize(length);
    int into = 0;
    for (size_t position = 0; position < length; ++position) {
      into ^= path_invert[position];
      chain.load_invert[position] = uint8_t(into ^ next_invert[position]);
      into ^= next_invert[position] ^ output_invert[position];
    }
    int tail = path_invert[length];
    for (size_t position = length; position-- > 0;) {
      tail ^= output_invert[position];
      chain.unload_invert[position] = uint8_t(tail);
      tail ^= next_invert[position] ^ path_invert[position];
    }
    chain.domain = flop_domain[state_of[chain.flops[0]]];
    chain.block = design.cells[chain.flops[0]].block;
    for (int cell : chain.flops) {
      if (flop_domain[state_of[cell]] != chain.domain)
        throw Error("the chain from " + design.ports[port].name + " mixes clock domains at " + design.cells[cell].name);
      if (design.cells[cell].block != chain.block)
        throw Error("the chain from " + design.ports[port].name + " mixes a block's chain with other flops at " +
                    design.cells[cell].name);
    }
    shift_cycles = std::max(shift_cycles, int(length));
    chains.push_back(chain);
  }
  std::set<int> outputs;
  for (const Chain &chain : chains)
    if (!outputs.insert(chain.out_port).second)
      throw Error("two chains end at " + design.ports[chain.out_port].name);

  chain_of.assign(design.cells.size(), -1);
  for (size_t index = 0; index < chains.size(); ++index)
    for (int cell : chains[index].flops)
      chain_of[cell] = int(index);

  // Scan flops first, in chain order
  std::vector<int> ordered, domain_of;
  for (const Chain &chain : chains)
    for (int cell : chain.flops) {
      ordered.push_back(cell);
      role[cell] = Role::ScanFlop;
    }
  scan_flops = int(ordered.size());
  for (int cell : flops)
    if (!on_chain[cell])
      ordered.push_back(cell);
  for (int cell : ordered)
    domain_of.push_back(flop_domain[state_of[cell]]);
  flops = ordered;
  flop_domain = domain_of;
  for (size_t index = 0; index < flops.size(); ++index)
    state_of[flops[index]] = int(index);
}

std::vector<ExpectedChain> read_chain_report(const std::string &path) {
  std::ifstream file(path);
  if (!file)
    throw Error("cannot read the chain report " + path);
  std::vector<ExpectedChain> chains;
  std::string line;
  int number = 0;
  while (std::getline(file, line)) {
    ++number;
    if (line.empty() || line[0] == '#')
      continue;
    std::istringstream words(line);
    std::vector<std::string> word;
    for (std::string item; words >> item;)
      word.push_back(item);
    if (word.empty())
      continue;
    if (word.size() != 5 || word[0].find_first_not_of("0123456789") != std::string::npos ||
        word[2].find_first_not_of("0123456789") != std::string::npos)
      throw Error(path + ":" + std::to_string(number) + ": not 'chain domain flops first last'");
    auto unescape = [](std::string text) {
      text.erase(std::remove(text.begin(), text.end(), '\\'), text.end());
      return text;
    };
    chains.push_back({std::stoi(word[0]), word[1], std::stoi(word[2]), unescape(word[3]), unescape(word[4])});
  }
  if (chains.empty())
    throw Error(path + " lists no chains");
  return chains;
}

void Model::check_chains(const std::vector<std::pair<std::string, std::vector<ExpectedChain>>> &reports) {
  auto report_of = [&](const std::string &module) -> const std::vector<ExpectedChain> & {
    for (const auto &[name, chains] : reports)
      if (name == module)
        return chains;
    throw Error("no chain report is given for module " + module);
  };
  std::map<int, std::set<int>> matched;
  for (const Chain &chain : chains) {
    const std::string &module = design.block_modules[chain.block];
    const std::vector<ExpectedChain> &expected = report_of(module);
    std::string prefix = chain.block == 0 ? "" : design.blocks[chain.block] + "/";
    auto local = [&](int cell) { return design.cells[cell].name.substr(prefix.size()); };
    std::string first = local(chain.flops.front());
    const ExpectedChain *want = nullptr;
    for (const ExpectedChain &item : expected)
      if (chain.block == 0 ? item.index == chain.index : item.first == first)
        want = &item;
    std::string where = design.ports[chain.in_port].name + (chain.block ? " (" + design.blocks[chain.block] + ")" : "");
    if (!want)
      throw Error("the chain from " + where + " starting at " + first + " is not in the chain report of " + module);
    if (want->length != int(chain.flops.size()) || want->first != first || want->last != local(chain.flops.back()) ||
        want->domain != domains[chain.domain])
      throw Error("the chain from " + where + " holds " + std::to_string(chain.flops.size()) + " flops of " +
                  domains[chain.domain] + " from " + first + " to " + local(chain.flops.back()) +
                  ", but the report gives " + std::to_string(want->length) + " of " + want->domain + " from " +
                  want->first + " to " + want->last);
    if (!matched[chain.block].insert(want->index).second)
      throw Error("two chains match chain " + std::to_string(want->index) + " of " + module);
  }
  for (size_t block = 0; block < design.blocks.size(); ++block) {
    const std::string &module = design.block_modules[block];
    bool has_flops = false;
    for (const Cell &cell : design.cells)
      if (int(block) == cell.block && cell.type->kind == Kind::Flop)
        has_flops = true;
    if (!has_flops && block != 0)
      continue;
    const std::vector<ExpectedChain> &expected = report_of(module);
    for (const ExpectedChain &item : expected)
      if (!matched[int(block)].count(item.index))
        throw Error("chain " + std::to_string(item.index) + " of the report of " + module + " is not traced" +
                    (block ? " in " + design.blocks[block] : ""));
  }
}

void Model::make_faults() {
  for (size_t cell = 0; cell < design.cells.size(); ++cell) {
    if (design.cells[cell].block != 0 || role[cell] == Role::Physical)
      continue;
    for (size_t pin = 0; pin < design.cells[cell].type->pins.size(); ++pin)
      for (int value = 0; value < 2; ++value)
        faults.push_back(Fault{int(cell), int(pin), value});
  }
}

SramSides sram_sides(const Model &model) {
  const Design &design = model.design;
  SramSides sides;
  sides.write.assign(design.cells.size(), -1);
  sides.read.assign(design.cells.size(), -1);
  for (size_t memory = 0; memory < model.memories.size(); ++memory) {
    const Cell &macro = design.cells[model.memories[memory]];
    std::vector<int> stack;
    auto back = [&](int net) {
      int cell = net >= 0 ? model.driver_cell[net] : -1;
      if (cell >= 0 && sides.write[cell] < 0 && model.role[cell] != Role::Memory) {
        sides.write[cell] = int(memory);
        stack.push_back(cell);
      }
    };
    for (int pin : macro.type->inputs)
      back(macro.nets[pin]);
    while (!stack.empty()) {
      int cell = stack.back();
      stack.pop_back();
      const Cell &item = design.cells[cell];
      Role role = model.role[cell];
      for (int pin : item.type->inputs)
        if ((role != Role::ScanFlop && role != Role::Flop) || pin == item.type->clock_pin)
          back(item.nets[pin]);
    }

    auto forward = [&](int net) {
      if (net < 0)
        return;
      for (int k = model.load_start[net]; k < model.load_start[net + 1]; ++k) {
        int cell = model.loads[k].first;
        if (model.role[cell] == Role::Logic && sides.read[cell] < 0) {
          sides.read[cell] = int(memory);
          stack.push_back(cell);
        }
      }
    };
    for (int pin : macro.type->read_data)
      forward(macro.nets[pin]);
    while (!stack.empty()) {
      int cell = stack.back();
      stack.pop_back();
      for (int pin : design.cells[cell].type->outputs)
        forward(design.cells[cell].nets[pin]);
    }
  }
  return sides;
}

int shadow_memory(const Model &model, const SramSides &sides, const Fault &fault) {
  if (model.memory_of[fault.cell] >= 0)
    return model.memory_of[fault.cell];
  if (sides.write[fault.cell] >= 0)
    return sides.write[fault.cell];
  return sides.read[fault.cell];
}

} // namespace atpg
