#include <cstdio>
#include <cstdlib>
#include <memory>
#include <string>

#include "verilated.h"
#include "Vnetbench.h"
#if VM_TRACE_SAIF
#include "verilated_saif_c.h"
#endif

static bool plusarg(VerilatedContext* context, const char* name, std::string& value) {
  const std::string prefix = std::string{name} + "=";
  const std::string match = context->commandArgsPlusMatch(prefix.c_str());
  if (match.empty()) return false;
  value = match.substr(prefix.size() + 1);
  return true;
}

int main(int argc, char** argv) {
  const std::unique_ptr<VerilatedContext> context{new VerilatedContext};
  context->commandArgs(argc, argv);

  // ACTIVITY WINDOW
  std::string from_text, to_text, prefix;
  const bool window = plusarg(context.get(), "saif_from_ns", from_text);
  if (window && !(plusarg(context.get(), "saif_to_ns", to_text) && plusarg(context.get(), "saif", prefix))) {
    std::fprintf(stderr, "netbench: +saif_from_ns needs +saif_to_ns and +saif\n");
    return 2;
  }
  // Time is counted in ps, the finest precision in the bench and the cells.
  const uint64_t from_ps = window ? std::strtoull(from_text.c_str(), nullptr, 10) * 1000 : 0;
  const uint64_t to_ps = window ? std::strtoull(to_text.c_str(), nullptr, 10) * 1000 : 0;
  if (window && to_ps <= from_ps) {
    std::fprintf(stderr, "netbench: empty activity window\n");
    return 2;
  }
#if VM_TRACE_SAIF
  context->traceEverOn(true);
#else
  if (window) {
    std::fprintf(stderr, "netbench: this build has no SAIF tracing\n");
    return 2;
  }
#endif

  const std::unique_ptr<Vnetbench> top{new Vnetbench{context.get()}};

#if VM_TRACE_SAIF
  // A SAIF file counts from time zero, and the first dump of an opened file
  // counts every bit at 1 as a toggle. The start file, opened and closed at
  // the window start, records those bits so that they can be taken off.
  VerilatedSaifC start_trace;
  VerilatedSaifC window_trace;
  if (window) {
    top->trace(&start_trace, 99);
    top->trace(&window_trace, 99);
  }
#endif
  bool window_open = false;
  bool window_done = false;

  // MAIN LOOP
  while (!context->gotFinish()) {
    top->eval();
    const uint64_t now = context->time();
#if VM_TRACE_SAIF
    if (window && !window_open && !window_done && now >= from_ps) {
      start_trace.open((prefix + ".start.saif").c_str());
      start_trace.dump(now);
      start_trace.close();
      window_trace.open((prefix + ".window.saif").c_str());
      window_open = true;
      std::printf("NETBENCH window_start_ps %llu\n", static_cast<unsigned long long>(now));
    }
    if (window_open) {
      window_trace.dump(now);
      if (now >= to_ps) {
        window_trace.close();
        window_open = false;
        window_done = true;
        std::printf("NETBENCH window_end_ps %llu\n", static_cast<unsigned long long>(now));
      }
    }
#endif
    if (!top->eventsPending()) break;
    context->time(top->nextTimeSlot());
  }
  top->final();

  if (window && !window_done) {
    std::fprintf(stderr, "netbench: the run ended before the activity window closed\n");
    return 3;
  }
  return 0;
}
