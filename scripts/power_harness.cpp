#include <cstdio>
#include <cstdlib>
#include <memory>
#include <string>

#include "Vbench.h"
#include "verilated.h"
#include "verilated_saif_c.h"

static uint64_t plusarg_ns(VerilatedContext& context, const char* name) {
  std::string match = context.commandArgsPlusMatch(name);
  size_t equals = match.find('=');
  if (equals == std::string::npos) {
    fprintf(stderr, "power harness: +%s=NS is missing\n", name);
    exit(2);
  }
  return std::strtoull(match.c_str() + equals + 1, nullptr, 10);
}

int main(int argc, char** argv) {
  auto context = std::make_unique<VerilatedContext>();
  context->commandArgs(argc, argv);
  context->traceEverOn(true);
  auto bench = std::make_unique<Vbench>(context.get());

  // WINDOW
  // Without a window the bench runs to its end and records nothing. Times
  // count in ps, the bench's precision. The recording is shifted to start at
  // zero, so that the file's duration is the window alone. The simulator stays
  // slow once a recording has been attached, so the run stops at the end of
  // the window.
  if (std::string(context->commandArgsPlusMatch("power_from_ns")).empty()) {
    while (!context->gotFinish()) {
      bench->eval();
      if (!bench->eventsPending()) break;
      context->time(bench->nextTimeSlot());
    }
    bench->final();
    return 0;
  }
  const uint64_t from_ps = plusarg_ns(*context, "power_from_ns") * 1000;
  const uint64_t to_ps = plusarg_ns(*context, "power_to_ns") * 1000;
  std::string saif_file = context->commandArgsPlusMatch("power_saif");
  saif_file = saif_file.empty() ? "activity.saif" : saif_file.substr(saif_file.find('=') + 1);
  if (to_ps <= from_ps) {
    fprintf(stderr, "power harness: empty window\n");
    return 2;
  }

  VerilatedSaifC saif;
  while (!context->gotFinish()) {
    bench->eval();
    const uint64_t now = context->time();
    if (!saif.isOpen() && now >= from_ps) {
      bench->trace(&saif, 99);
      saif.open(saif_file.c_str());
    }
    if (saif.isOpen()) {
      saif.dump(std::min(now, to_ps) - from_ps);
      if (now >= to_ps) {
        saif.close();
        fprintf(stderr, "power harness: recorded %llu to %llu ps\n", (unsigned long long)from_ps,
                (unsigned long long)to_ps);
        return 0;
      }
    }
    if (!bench->eventsPending()) break;
    context->time(bench->nextTimeSlot());
  }
  bench->final();
  fprintf(stderr, "power harness: the simulation ended before %llu ps\n", (unsigned long long)to_ps);
  return 1;
}
