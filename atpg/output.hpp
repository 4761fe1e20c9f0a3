#pragma once

#include "engine.hpp"

#include <string>

namespace atpg {

void write_patterns(const Model &model, const Engine &engine, const std::string &path);
void write_faults(const Model &model, const std::string &path);
void write_report(const Model &model, const Engine &engine, const Options &options, const std::string &path);

} // namespace atpg
