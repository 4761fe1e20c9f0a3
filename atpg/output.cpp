#include "output.hpp"

#include <algorithm>
#include <array>
#include <cstdio>
#include <fstream>
#include <map>
#include <set>
#include <sstream>

namespace atpg {

namespace {

std::ofstream open_output(const std::string &path) {
  std::ofstream file(path);
  if (!file)
    throw Error("cannot write " + path);
  return file;
}

void close_output(std::ofstream &file, const std::string &path) {
  file.close();
  if (!file)
    throw Error("writing " + path + " failed");
}

std::string percent(long part, long whole) {
  char text[32];
  std::snprintf(text, sizeof text, "%.2f%%", whole ? 100.0 * double(part) / double(whole) : 0.0);
  return text;
}

std::string seconds(double value) {
  char text[32];
  std::snprintf(text, sizeof text, "%.1f s", value);
  return text;
}

std::vector<const Chain *> chains_by_index(const Model &model) {
  std::vector<const Chain *> chains;
  for (const Chain &chain : model.chains)
    chains.push_back(&chain);
  std::sort(chains.begin(), chains.end(), [](const Chain *left, const Chain *right) { return left->index < right->index; });
  return chains;
}

std::string pad(const std::string &text, size_t width) {
  return text.size() >= width ? text : text + std::string(width - text.size(), ' ');
}

// Plain text table with a header rule
std::string table(const std::vector<std::vector<std::string>> &rows) {
  std::vector<size_t> width;
  for (const auto &row : rows)
    for (size_t column = 0; column < row.size(); ++column) {
      if (width.size() <= column)
        width.push_back(0);
      width[column] = std::max(width[column], row[column].size());
    }
  std::ostringstream text;
  for (size_t index = 0; index < rows.size(); ++index) {
    std::string line;
    for (size_t column = 0; column < rows[index].size(); ++column)
      line += (column ? "  " : "") + pad(rows[index][column], column + 1 < rows[index].size() ? width[column] : 0);
    text << line << "\n";
    if (index == 0) {
      std::string rule;
      for (size_t column = 0; column < width.size(); ++column)
        rule += (column ? "  " : "") + std::string(width[column], '-');
      text << rule << "\n";
    }
  }
  return text.str();
}

void write_shadow(const Model &model, const Engine &engine, const Options &options, std::ostream &file) {
  const Design &design = model.design;
  SramSides sides = sram_sides(model);
  const char *group_names[] = {"address",    "data in",   "write enable", "chip enable", "clock",
                               "data out",   "write side", "read side",   "other"};
  const int groups = 9;
  auto group_of = [&](const Fault &fault, int &memory) {
    memory = model.memory_of[fault.cell];
    if (memory >= 0) {
      const CellType &type = *design.cells[fault.cell].type;
      int pin = fault.pin;
      if (std::find(type.address.begin(), type.address.end(), pin) != type.address.end())
        return 0;
      if (std::find(type.write_data.begin(), type.write_data.end(), pin) != type.write_data.end())
        return 1;
      if (pin == type.write_enable)
        return 2;
      if (pin == type.chip_enable)
        return 3;
      if (pin == type.clock)
        return 4;
      return 5;
    }
    if ((memory = sides.write[fault.cell]) >= 0)
      return 6;
    if ((memory = sides.read[fault.cell]) >= 0)
      return 7;
    return 8;
  };

  // Counts: shadow, detected by RAM-sequential patterns, by the search, and each class left
  enum { Shadow, ByRam, BySearch, LeftSR, LeftUD, LeftOther, Columns };
  std::map<std::pair<int, int>, std::array<long, Columns>> counts;
  std::array<long, Columns> total{};
  for (const Fault &fault : model.faults) {
    if (!fault.shadow)
      continue;
    int memory = -1;
    int group = group_of(fault, memory);
    auto &row = counts[{memory, group}];
    int column = LeftOther;
    if (fault.result == DC || fault.result == DT) {
      Origin origin = engine.patterns[fault.pattern].origin;
      column = origin == Origin::RamSequential ? ByRam : BySearch;
    } else if (fault.result == SR) {
      column = LeftSR;
    } else if (fault.result == UD) {
      column = LeftUD;
    }
    ++row[Shadow];
    ++row[column];
    ++total[Shadow];
    ++total[column];
  }
  file << "The shadow holds the faults at an SRAM pin and those that no capture frame detects with every SRAM read "
          "unknown and no SRAM input observed. It was set after the patterns of one pulse and the proofs, before the "
          "RAM-sequential patterns: "
       << engine.shadow_faults << " faults. A RAM-sequential pattern is a capture of " << options.pulses
       << " pulses in one clock domain in which each SRAM of the level reads, in its second pulse or later, a word "
          "that it wrote in an earlier pulse of the same capture. One SAT encoding of the capture serves eight "
          "patterns with the solver's phases drawn at random, so the bits that the reads leave free are random. "
          "Each of eight such streams a round puts one SRAM first, one stream for each SRAM and the rest to the "
          "SRAMs with the most shadow faults left, and drops the other SRAMs' reads where they cannot hold "
          "together. An SRAM word holds an unknown value until the capture writes it, and a read of an unwritten "
          "word or a read without ce_in gives unknown data. The search of several pulses then targets, up to its "
          "fault limit, the faults left outside the shadow and then the shadow's, SRAM pins first.\n\n";
  std::vector<std::vector<std::string>> rows = {
      {"SRAM", "group", "shadow", "DT RAM-sequential", "DT search", "SR left", "UD left", "other"}};
  auto line = [&](const std::string &name, const std::string &group, const std::array<long, Columns> &row) {
    rows.push_back({name, group, std::to_string(row[Shadow]), std::to_string(row[ByRam]), std::to_string(row[BySearch]),
                    std::to_string(row[LeftSR]), std::to_string(row[LeftUD]), std::to_string(row[LeftOther])});
  };
  for (const auto &[key, row] : counts)
    line(key.first >= 0 ? model.cell_name(model.memories[key.first]) : std::string("-"), group_names[key.second], row);
  line("all", "", total);
  file << table(rows) << "\n";
  file << "Write side: logic, flops and clock cells behind an SRAM's input pins. Read side: logic that an SRAM's read "
          "data reaches within a frame. A cell on both sides of SRAMs counts on the write side of the first. Other: "
          "cells on neither side, whose detection still runs through an SRAM.\n\n";
  if (!options.ram_rounds || model.memories.empty())
    return;
  rows = {{"SRAM", "RAM-sequential cubes with its read", "cubes that dropped it"}};
  for (size_t memory = 0; memory < model.memories.size(); ++memory)
    if (design.cells[model.memories[memory]].block == 0)
      rows.push_back({model.cell_name(model.memories[memory]), std::to_string(engine.satisfied_reads[memory]),
                      std::to_string(engine.unsatisfied_reads[memory])});
  file << table(rows) << "\n";
}

} // namespace

void write_patterns(const Model &model, const Engine &engine, const std::string &path) {
  std::ofstream file = open_output(path);
  std::vector<const Chain *> chains = chains_by_index(model);
  file << "# Stuck-at patterns of " << model.design.top << "\n";
  file << "level " << model.design.top << "\n";
  file << "shift_cycles " << model.shift_cycles << "\n";
  for (const Chain *chain : chains)
    file << "chain " << chain->index << " " << model.domains[chain->domain] << " " << chain->flops.size() << " "
         << model.design.ports[chain->in_port].name << " " << model.design.ports[chain->out_port].name << "\n";
  file << "inputs";
  for (int port : model.capture_inputs)
    file << " " << model.design.ports[port].name;
  file << "\noutputs";
  for (int port : model.compared_outputs)
    file << " " << model.design.ports[port].name;
  file << "\n";
  for (size_t number = 0; number < engine.patterns.size(); ++number) {
    const Pattern &pattern = engine.patterns[number];
    if (pattern.chain_test)
      file << "pattern " << number << " chain - 0\n";
    else
      file << "pattern " << number << " capture " << model.domains[pattern.domain] << " " << pattern.pulses << "\n";
    if (!pattern.reads.empty()) {
      file << "sram_reads";
      for (int memory : pattern.reads)
        file << " " << model.cell_name(model.memories[memory]);
      file << "\n";
    }
    for (const Chain *chain : chains) {
      std::string bits;
      for (size_t bit = 0; bit < chain->flops.size(); ++bit)
        bits += char('0' + engine.load_bit(pattern, *chain, int(bit)));
      file << "load " << chain->index << " " << bits << "\n";
    }
    if (!pattern.chain_test) {
      file << "inputs ";
      for (uint8_t bit : pattern.inputs)
        file << char('0' + bit);
      file << "\noutputs " << pattern.outputs << "\n";
    }
    for (const Chain *chain : chains) {
      std::string bits;
      int length = int(chain->flops.size());
      if (pattern.chain_test) {
        bits = pattern.samples[size_t(chain - model.chains.data())];
      } else {
        for (int sample = 0; sample < length; ++sample) {
          int position = length - 1 - sample;
          char state = pattern.unload[model.state_of[chain->flops[position]]];
          bits += state == 'x' ? 'x' : char('0' + ((state - '0') ^ chain->unload_invert[position]));
        }
      }
      file << "unload " << chain->index << " " << bits << "\n";
    }
    file << "end\n";
  }
  long count = long(engine.patterns.size());
  file << "summary patterns " << count << " shift_cycles_total " << (count + 1) * model.shift_cycles << "\n";
  close_output(file, path);
}

void write_faults(const Model &model, const std::string &path) {
  std::ofstream file = open_output(path);
  for (const Fault &fault : model.faults) {
    file << class_names[fault.result] << " " << model.fault_name(fault) << " " << fault.value;
    if (fault.result == DC || fault.result == DT)
      file << " " << fault.pattern;
    if (fault.shadow)
      file << " shadow";
    file << "\n";
  }
  close_output(file, path);
}

void write_report(const Model &model, const Engine &engine, const Options &options, const std::string &path) {
  std::ofstream file = open_output(path);
  const Design &design = model.design;
  long counts[ClassCount] = {};
  for (const Fault &fault : model.faults)
    ++counts[fault.result];
  long all = long(model.faults.size());
  long detected = counts[DC] + counts[DT];
  long testable = all - counts[UT] - counts[UU] - counts[UR];

  // Inputs
  int own_cells = 0, physical = 0, own_pins = 0;
  std::map<Role, int> roles;
  for (size_t cell = 0; cell < design.cells.size(); ++cell) {
    if (design.cells[cell].block != 0)
      continue;
    if (model.role[cell] == Role::Physical) {
      ++physical;
      continue;
    }
    ++own_cells;
    ++roles[model.role[cell]];
    own_pins += int(design.cells[cell].type->pins.size());
  }
  file << "# Stuck-at test of " << design.top << "\n\n";
  file << "## Inputs\n\n";
  for (const std::string &netlist : options.netlists)
    file << "netlist " << netlist << "\n";
  for (const auto &[module, report] : options.chain_reports)
    file << "chain report of " << module << " " << report << "\n";
  file << options.liberty.size() << " Liberty files and " << options.lef.size() << " LEF files, among them\n";
  for (const std::string &name : options.liberty)
    if (name.find("fakeram") != std::string::npos)
      file << "  " << name << "\n";
  file << "\n";
  int lane_cells = 0;
  for (size_t cell = 0; cell < design.cells.size(); ++cell)
    if (design.cells[cell].block != 0 && model.role[cell] != Role::Physical)
      ++lane_cells;
  int own_scan = 0, own_flops = 0, own_gates = 0, own_memories = 0;
  for (int cell : model.flops)
    if (design.cells[cell].block == 0)
      (model.role[cell] == Role::ScanFlop ? own_scan : own_flops) += 1;
  for (int cell : model.gates)
    own_gates += design.cells[cell].block == 0;
  for (int cell : model.memories)
    own_memories += design.cells[cell].block == 0;
  std::vector<std::vector<std::string>> rows = {{"item", "count"}};
  rows.push_back({"cells of the level with logic pins", std::to_string(own_cells)});
  rows.push_back({"physical-only cells of the level", std::to_string(physical)});
  if (design.blocks.size() > 1)
    rows.push_back({"cells of its " + std::to_string(design.blocks.size() - 1) + " blocks, simulated, not targeted",
                    std::to_string(lane_cells)});
  rows.push_back({"scan flops of the level", std::to_string(own_scan)});
  rows.push_back({"non-scan flops of the level (unknown in capture)", std::to_string(own_flops)});
  rows.push_back({"clock gates of the level", std::to_string(own_gates)});
  rows.push_back({"SRAMs of the level", std::to_string(own_memories)});
  rows.push_back({"scan chains traced (all levels)", std::to_string(model.chains.size())});
  rows.push_back({"capture inputs", std::to_string(model.capture_inputs.size())});
  rows.push_back({"compared outputs", std::to_string(model.compared_outputs.size())});
  file << table(rows) << "\n";
  file << "Every chain was traced from its scan_in port to its scan_out port and matches its chain report in length, "
          "domain, first and last flop. The flush of the chain test was simulated through every chain and came out "
          "as the traced inversions predict.\n\n";
  rows = {{"chain", "domain", "flops", "block", "scan in", "scan out"}};
  for (const Chain *chain : chains_by_index(model))
    rows.push_back({std::to_string(chain->index), model.domains[chain->domain], std::to_string(chain->flops.size()),
                    chain->block ? design.blocks[chain->block] : "-", design.ports[chain->in_port].name,
                    design.ports[chain->out_port].name});
  file << table(rows) << "\n";

  // Faults
  file << "## Faults\n\n";
  file << "Faults are stuck-at 0 and stuck-at 1 on every pin of every cell that " << design.top
       << " owns, SRAM pins included: " << own_pins << " pins of " << own_cells << " cells, " << all
       << " faults. Physical-only cells (fill and tap) have no logic pins.";
  if (design.blocks.size() > 1)
    file << " Cells inside the blocks are simulated with the level but counted in the block's own run.";
  file << "\n\nCollapsing: none. Every fault is listed and counted on its own, and the coverage uses these uncollapsed "
          "counts.\n\n";
  rows = {{"cell role", "cells", "faults"}};
  std::map<Role, long> role_faults;
  for (const Fault &fault : model.faults)
    ++role_faults[model.role[fault.cell]];
  const char *role_names[] = {"physical", "logic", "clock buffer", "clock gate", "scan flop", "non-scan flop", "SRAM"};
  for (auto [role, count] : roles)
    rows.push_back({role_names[int(role)], std::to_string(count), std::to_string(role_faults[role])});
  file << table(rows) << "\n";

  // Classes
  file << "## Classes\n\n";
  const char *meaning[ClassCount] = {
      "",
      "detected by the chain test (pattern 0), fault-simulated cycle by cycle through the shift",
      "detected by a capture pattern",
      "tied: proved undetectable with scan_en, test_mode and the resets free, the site cannot take the other value",
      "unused: no path from the pin to any output, flop or SRAM",
      "redundant: proved undetectable with scan_en, test_mode and the resets free",
      "blocked by the protocol's pin settings: detectable with those pins free, proved undetectable under the protocol",
      "SRAM shadow: at an SRAM pin, or detectable only through an SRAM, and not detected",
      "masked by the order of two clocks",
      "undecided: a search or proof ran out of its budget, counted as not detected",
      "not detected for the reason given below"};
  rows = {{"class", "faults", "share", "meaning"}};
  for (int kind = DC; kind < ClassCount; ++kind)
    rows.push_back({class_names[kind], std::to_string(counts[kind]), percent(counts[kind], all), meaning[kind]});
  rows.push_back({"all", std::to_string(all), percent(all, all), ""});
  file << table(rows) << "\n";
  file << "Proofs treat scan_en, test_mode and both resets as free variables of the capture frame, the SRAM and "
          "non-scan flop outputs as free as well, and every SRAM and non-scan flop input as observed. The protocol's "
          "proof takes either a shift frame or a capture frame with the protocol's pins. MA stays empty because a "
          "capture pulses one domain while the other clock is held, and every chain shifts within one domain.\n\n";
  std::map<std::pair<int, int>, long> reasons;
  for (const Fault &fault : model.faults)
    if (fault.note)
      ++reasons[{fault.result, fault.note}];
  if (!reasons.empty()) {
    rows = {{"class", "faults", "reason"}};
    for (auto [key, count] : reasons)
      rows.push_back({class_names[key.first], std::to_string(count), engine.note_text[key.second - 1]});
    file << table(rows) << "\n";
  }

  // Coverage
  file << "## Coverage\n\n";
  file << "Test coverage = (DC + DT) / (all - UT - UU - UR) = " << detected << " / " << testable << " = "
       << percent(detected, testable) << "\n\n";
  file << "Fault coverage, over all faults, is " << percent(detected, all) << ".\n\n";

  // Enable faults by gate kind
  file << "## Enable faults by gate kind\n\n";
  std::vector<int> kind_of(design.cells.size(), -1);
  std::vector<int> gates_of_kind(options.gate_kinds.size() + 1, 0);
  int unmatched = int(options.gate_kinds.size());
  for (int cell : model.gates) {
    if (design.cells[cell].block != 0)
      continue;
    int kind = unmatched;
    for (size_t index = 0; index < options.gate_kinds.size(); ++index)
      if (glob_match(options.gate_kinds[index].second, design.cells[cell].name)) {
        kind = int(index);
        break;
      }
    kind_of[cell] = kind;
    ++gates_of_kind[kind];
  }

  // Enable logic: cells of the level whose every load is an enable pin of
  // one kind of gate or enable logic of that kind
  const int several = -2;
  std::vector<int> logic_kind(design.cells.size(), -1);
  for (auto place = model.order.rbegin(); place != model.order.rend(); ++place) {
    int cell = *place;
    if (design.cells[cell].block != 0 || model.role[cell] != Role::Logic)
      continue;
    const Cell &item = design.cells[cell];
    std::set<int> kinds;
    bool dedicated = true;
    bool any = false;
    for (int pin : item.type->outputs) {
      int net = item.nets[pin];
      if (net < 0)
        continue;
      if (!model.output_ports[net].empty())
        dedicated = false;
      for (int k = model.load_start[net]; k < model.load_start[net + 1] && dedicated; ++k) {
        auto [load, load_pin] = model.loads[k];
        any = true;
        if (model.role[load] == Role::Gate && load_pin == design.cells[load].type->enable_pin && kind_of[load] >= 0)
          kinds.insert(kind_of[load]);
        else if (logic_kind[load] >= 0)
          kinds.insert(logic_kind[load]);
        else if (logic_kind[load] == several)
          kinds.insert(several);
        else
          dedicated = false;
      }
    }
    if (dedicated && any)
      logic_kind[cell] = kinds.size() == 1 ? *kinds.begin() : several;
  }
  auto class_line = [&](const std::map<int, long> &found) {
    std::string text;
    long total = 0;
    for (auto [kind, count] : found) {
      text += (text.empty() ? "" : " ") + std::string(class_names[kind]) + " " + std::to_string(count);
      total += count;
    }
    return std::make_pair(total, text.empty() ? std::string("-") : text);
  };
  rows = {{"gate kind", "pattern", "gates", "pin", "faults", "classes"}};
  std::vector<std::map<int, long>> enable(gates_of_kind.size()), test(gates_of_kind.size()), logic(gates_of_kind.size() + 1);
  std::vector<int> logic_cells(gates_of_kind.size() + 1, 0);
  for (const Fault &fault : model.faults) {
    int cell = fault.cell;
    if (kind_of[cell] >= 0) {
      const CellType &type = *design.cells[cell].type;
      if (fault.pin == type.enable_pin)
        ++enable[kind_of[cell]][fault.result];
      else if (fault.pin == type.test_pin)
        ++test[kind_of[cell]][fault.result];
    } else if (logic_kind[cell] != -1) {
      int kind = logic_kind[cell] == several ? int(gates_of_kind.size()) : logic_kind[cell];
      ++logic[kind][fault.result];
    }
  }
  for (size_t cell = 0; cell < design.cells.size(); ++cell)
    if (logic_kind[cell] != -1)
      ++logic_cells[logic_kind[cell] == several ? gates_of_kind.size() : size_t(logic_kind[cell])];
  for (size_t kind = 0; kind < gates_of_kind.size(); ++kind) {
    if (kind == size_t(unmatched) && !gates_of_kind[kind])
      continue;
    std::string name = kind < options.gate_kinds.size() ? options.gate_kinds[kind].first : "no kind given";
    std::string pattern = kind < options.gate_kinds.size() ? options.gate_kinds[kind].second : "-";
    auto [enable_total, enable_text] = class_line(enable[kind]);
    auto [test_total, test_text] = class_line(test[kind]);
    auto [logic_total, logic_text] = class_line(logic[kind]);
    rows.push_back({name, pattern, std::to_string(gates_of_kind[kind]), "ENA", std::to_string(enable_total), enable_text});
    rows.push_back({"", "", "", "SE", std::to_string(test_total), test_text});
    rows.push_back({"", "", "", "enable logic (" + std::to_string(logic_cells[kind]) + " cells)",
                    std::to_string(logic_total), logic_text});
  }
  if (logic_cells[gates_of_kind.size()]) {
    auto [logic_total, logic_text] = class_line(logic[gates_of_kind.size()]);
    rows.push_back({"several kinds", "-", "-", "enable logic (" + std::to_string(logic_cells[gates_of_kind.size()]) + " cells)",
                    std::to_string(logic_total), logic_text});
  }
  file << table(rows) << "\n";
  file << "A gate takes the first kind whose pattern matches its instance name. Its enable logic is every cell of "
          "the level whose loads are all enable pins of gates of that kind, or other such cells.\n\n";

  // Patterns
  file << "## Patterns\n\n";
  long capture_pulses = 0;
  std::map<int, int> by_pulses;
  for (const Pattern &pattern : engine.patterns) {
    if (pattern.chain_test)
      continue;
    capture_pulses += pattern.pulses;
    ++by_pulses[pattern.pulses];
  }
  long count = long(engine.patterns.size());
  rows = {{"item", "count"}};
  rows.push_back({"patterns, the chain test included", std::to_string(count)});
  for (auto [pulses, number] : by_pulses)
    rows.push_back({"capture patterns of " + std::to_string(pulses) + " pulse" + (pulses > 1 ? "s" : ""),
                    std::to_string(number)});
  rows.push_back({"shift cycles a load", std::to_string(model.shift_cycles)});
  rows.push_back({"shift cycles of the set, unload overlapped with the next load", std::to_string((count + 1) * model.shift_cycles)});
  rows.push_back({"capture pulses", std::to_string(capture_pulses)});
  file << table(rows) << "\n";
  rows = {{"phase", "patterns kept", "faults detected"}};
  for (const Phase &phase : engine.phases)
    if (phase.name != "shift check of the responses")
      rows.push_back({phase.name, std::to_string(phase.patterns), std::to_string(phase.detected)});
  file << table(rows) << "\n";
  long checked = 0;
  for (const Phase &phase : engine.phases)
    if (phase.name == "shift check of the responses")
      checked = phase.detected;
  file << "Random patterns run in batches of 64 until two batches in a row detect few new faults. Generation by SAT "
          "merges up to 12 faults into a pattern and fills its other bits at random. RAM-sequential patterns run "
          "in rounds of 64 until three rounds in a row detect few new faults. Every new pattern was "
          "fault-simulated against all faults left. Faults that can act on the shift were credited to a capture "
          "pattern only after a cycle-by-cycle simulation of its load, capture and unload ("
       << engine.confirmed << " of " << engine.confirmations << " confirmed). The expected responses of up to 64 "
       << "patterns of each pulse count were compared with a cycle-by-cycle simulation of their shift, " << checked
       << " bits, with no mismatch.\n\n";

  // SRAM shadow by SRAM and pin group
  file << "## SRAM shadow\n\n";
  write_shadow(model, engine, options, file);

  // Search limits
  file << "## Search limits\n\n";
  rows = {{"limit", "value"}};
  rows.push_back({"conflicts a search, one pulse and proofs", std::to_string(options.budget.conflicts)});
  rows.push_back({"conflicts a search, several pulses", std::to_string(options.deep_budget.conflicts)});
  rows.push_back({"cells encoded a search, over all frames", std::to_string(options.budget.cells)});
  rows.push_back({"random batches of 64 patterns, at most", std::to_string(options.random_batches)});
  rows.push_back({"RAM-sequential rounds of 64 patterns, at most", std::to_string(options.ram_rounds)});
  rows.push_back({"RAM-sequential rounds run", std::to_string(engine.ram_rounds_run)});
  rows.push_back({"pulses of a RAM-sequential capture", std::to_string(options.pulses)});
  rows.push_back({"pulses of the search of several pulses, at most", std::to_string(options.search_pulses)});
  rows.push_back({"faults that the search of several pulses targets, at most", std::to_string(options.deep_faults)});
  rows.push_back({"faults that it targeted", std::to_string(engine.deep_targets)});
  rows.push_back({"seed", std::to_string(options.seed)});
  file << table(rows) << "\n";
  file << "Every limit is a count, so a run repeats exactly. A search that reaches its conflict or cell limit is "
          "aborted, and a fault whose only searches were aborted is UD, or SR in the SRAM shadow.\n\n";

  // Run time
  file << "## Run time\n\n";
  rows = {{"phase", "time"}};
  double total = 0;
  for (const Phase &phase : engine.phases) {
    rows.push_back({phase.name, seconds(phase.seconds)});
    total += phase.seconds;
  }
  rows.push_back({"all phases", seconds(total)});
  file << table(rows) << "\n";
  file << "Threads: " << options.threads << ".\n";
  close_output(file, path);
}

} // namespace atpg
