#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <memory>
#include <string>

#include "Vbench.h"
#include "verilated.h"
#include "verilated_saif_c.h"

// Value of a +name=value argument in ns, as simulator ticks, or -1 without it.
static int64_t plusarg_ticks(VerilatedContext* context, const std::string& name) {
    const std::string match = context->commandArgsPlusMatch((name + "=").c_str());
    if (match.empty()) return -1;
    const double ns = std::atof(match.c_str() + name.size() + 2);
    return std::llround(ns * std::pow(10.0, -9 - context->timeprecision()));
}

int main(int argc, char** argv) {
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    auto top = std::make_unique<Vbench>(context.get());

    // ACTIVITY WINDOW
    // The file always opens at time 0, so that the first dump counts the same toggles in every run, and
    // closes at +saif_to_ns. Two runs that close at two times give the window between them by difference.
    const int64_t stop = plusarg_ticks(context.get(), "saif_to_ns");
    const std::string path = context->commandArgsPlusMatch("saif=");
    if (stop < 0 || path.empty()) {
        std::fprintf(stderr, "saif_main: +saif=FILE and +saif_to_ns=NS are required\n");
        return 2;
    }
    auto saif = std::make_unique<VerilatedSaifC>();
    top->trace(saif.get(), 99);
    saif->open(path.c_str() + 6);
    bool tracing = true;

    // EVENT LOOP
    while (!context->gotFinish()) {
        top->eval();
        if (tracing) saif->dump(context->time());
        if (!top->eventsPending()) break;
        const uint64_t next = top->nextTimeSlot();
        if (tracing && next > static_cast<uint64_t>(stop)) {
            saif->dump(static_cast<uint64_t>(stop));
            saif->close();
            tracing = false;
            std::printf("SAIF closed at %.3f ns\n", stop * std::pow(10.0, 9 + context->timeprecision()));
        }
        context->time(next);
    }
    top->final();

    if (tracing) {
        std::fprintf(stderr, "saif_main: the simulation ended before +saif_to_ns\n");
        return 3;
    }
    if (!context->gotFinish()) {
        std::fprintf(stderr, "saif_main: no events left and no $finish\n");
        return 4;
    }
    return 0;
}
