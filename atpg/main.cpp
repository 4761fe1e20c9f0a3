#include "engine.hpp"
#include "output.hpp"

#include <chrono>
#include <cstdlib>
#include <iostream>
#include <sstream>
#include <sys/stat.h>

using namespace atpg;

namespace {

const char *usage =
    "usage: atpg --level MODULE --netlist FILE... --liberty FILE... --lef FILE... --chains MODULE=FILE...\n"
    "            --out FOLDER [--gate-kind NAME=PATTERN...] [--clock PORT...] [--threads N] [--seed N]\n"
    "            [--sat-conflicts N] [--sat-cells N] [--random-batches N] [--pulses 1..4]\n"
    "            [--deep-conflicts N] [--deep-faults N] [--search-pulses 1..N] [--ram-rounds N]\n";

std::pair<std::string, std::string> split(const std::string &text, const std::string &option) {
  size_t equal = text.find('=');
  if (equal == std::string::npos || equal == 0 || equal + 1 == text.size())
    throw Error(option + " takes NAME=VALUE, not '" + text + "'");
  return {text.substr(0, equal), text.substr(equal + 1)};
}

long number(const std::string &text, const std::string &option) {
  char *end = nullptr;
  long value = std::strtol(text.c_str(), &end, 10);
  if (text.empty() || *end)
    throw Error(option + " takes a whole number, not '" + text + "'");
  return value;
}

Options parse(int count, char **words) {
  Options options;
  for (int index = 1; index < count; ++index) {
    std::string option = words[index];
    if (option == "--help" || option == "-h") {
      std::cout << usage;
      std::exit(0);
    }
    if (index + 1 >= count)
      throw Error(option + " needs a value");
    std::string value = words[++index];
    if (option == "--level")
      options.level = value;
    else if (option == "--netlist")
      options.netlists.push_back(value);
    else if (option == "--liberty")
      options.liberty.push_back(value);
    else if (option == "--lef")
      options.lef.push_back(value);
    else if (option == "--chains")
      options.chain_reports.push_back(split(value, option));
    else if (option == "--gate-kind")
      options.gate_kinds.push_back(split(value, option));
    else if (option == "--clock")
      options.clocks.push_back(value);
    else if (option == "--out")
      options.out = value;
    else if (option == "--threads")
      options.threads = int(number(value, option));
    else if (option == "--seed")
      options.seed = uint64_t(number(value, option));
    else if (option == "--sat-conflicts")
      options.budget.conflicts = number(value, option);
    else if (option == "--sat-cells")
      options.budget.cells = number(value, option);
    else if (option == "--random-batches")
      options.random_batches = int(number(value, option));
    else if (option == "--pulses")
      options.pulses = int(number(value, option));
    else if (option == "--deep-conflicts")
      options.deep_budget.conflicts = number(value, option);
    else if (option == "--search-pulses")
      options.search_pulses = int(number(value, option));
    else if (option == "--deep-faults")
      options.deep_faults = number(value, option);
    else if (option == "--ram-rounds")
      options.ram_rounds = int(number(value, option));
    else if (option == "--trace")
      options.trace = value;
    else if (option == "--trace-out")
      options.trace_out = value;
    else if (option == "--trace-patterns") {
      std::istringstream list(value);
      std::string item;
      while (std::getline(list, item, ','))
        options.trace_patterns.push_back(int(number(item, option)));
    }
    else
      throw Error("unknown option " + option + "\n" + usage);
  }
  if (options.level.empty() || options.netlists.empty() || options.liberty.empty() || options.out.empty())
    throw Error(std::string("--level, --netlist, --liberty and --out are needed\n") + usage);
  if (options.chain_reports.empty())
    throw Error("no chain report is given (--chains MODULE=FILE)");
  if (options.threads < 1 || options.threads > 64)
    throw Error("--threads takes 1 to 64");
  if (options.pulses < 1 || options.pulses > most_pulses)
    throw Error("--pulses takes 1 to " + std::to_string(most_pulses));
  if (options.search_pulses < 1 || options.search_pulses > most_pulses)
    throw Error("--search-pulses takes 1 to " + std::to_string(most_pulses));
  if (options.budget.conflicts <= 0 || options.budget.cells <= 0 || options.deep_budget.conflicts <= 0)
    throw Error("the SAT budgets must be positive");
  if (options.ram_rounds < 0 || options.deep_faults < 0 || options.random_batches < 0)
    throw Error("the pattern and fault limits must not be negative");
  options.deep_budget.cells = options.budget.cells;
  if (options.clocks.empty())
    options.clocks = {"core_clk", "ring_clk"};
  return options;
}

} // namespace

int main(int count, char **words) {
  try {
    auto start = std::chrono::steady_clock::now();
    Options options = parse(count, words);
    Library library;
    for (const std::string &path : options.liberty)
      library.read_liberty(path);
    for (const std::string &path : options.lef)
      library.read_lef(path);
    library.finish();
    Design design = read_design(options.netlists, options.level, library);
    Model model(design, options.clocks);
    model.evaluate_shift_constants();
    model.trace_chains();
    std::vector<std::pair<std::string, std::vector<ExpectedChain>>> reports;
    for (const auto &[module, path] : options.chain_reports)
      reports.push_back({module, read_chain_report(path)});
    model.check_chains(reports);
    model.make_faults();
    std::cerr << "atpg: " << model.design.top << ": " << model.faults.size() << " faults, " << model.chains.size()
              << " chains, " << model.scan_flops << " scan flops" << std::endl;

    Engine engine(model, options);
    if (!options.trace.empty()) {
      if (options.trace_patterns.empty() || options.trace_out.empty())
        throw Error("--trace needs --trace-patterns and --trace-out");
      engine.trace(options.trace, options.trace_patterns, options.trace_out);
      return 0;
    }
    engine.phases.push_back(
        {"reading and tracing", std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count(), 0, 0});
    engine.chain_test();
    engine.random_patterns();
    engine.single_pulse();
    engine.shift_faults();
    engine.classify();
    engine.check_patterns();
    if (engine.inconsistencies) {
      for (const std::string &problem : engine.problems)
        std::cerr << "atpg: " << problem << std::endl;
      throw Error("internal inconsistency: " + std::to_string(engine.inconsistencies) +
                  " mismatches between the frame model and the simulation");
    }

    mkdir(options.out.c_str(), 0777);
    write_patterns(model, engine, options.out + "/patterns.txt");
    write_faults(model, options.out + "/faults.txt");
    write_report(model, engine, options, options.out + "/report.txt");
    return 0;
  } catch (const std::exception &error) {
    std::cerr << "atpg: error: " << error.what() << std::endl;
    return 1;
  }
}
