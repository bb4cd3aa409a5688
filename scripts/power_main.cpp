// Bench main that writes the switching activity from time 0 to a given time as SAIF

#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <memory>
#include <string>

#include "Vbench.h"
#include "verilated.h"
#include "verilated_saif_c.h"

static std::string plusarg(const char* name) {
    const std::string prefix = std::string(name) + "=";
    const std::string found = Verilated::commandArgsPlusMatch(prefix.c_str());
    return found.empty() ? found : found.substr(prefix.size() + 1);
}

int main(int argc, char** argv) {
    const auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    const auto bench = std::make_unique<Vbench>(context.get(), "TOP");

    // +power_saif=FILE +power_until_ns=T writes the activity from time 0 to the first
    // step at or after T. A window is the difference of two such files, because one
    // opened later counts a toggle at its start for every signal that is 1 then.
    const std::string file = plusarg("power_saif");
    const double until_ns = atof(plusarg("power_until_ns").c_str());
    const double ticks_per_ns = std::pow(10.0, -9 - context->timeprecision());
    VerilatedSaifC trace;
    bool tracing = false;
    bool traced = false;
    if (!file.empty()) {
        bench->trace(&trace, 99);
        trace.open(file.c_str());
        tracing = true;
    }

    while (!context->gotFinish()) {
        bench->eval();
        const double now_ns = context->time() / ticks_per_ns;
        if (tracing) {
            trace.dump(context->time());
            if (now_ns >= until_ns) {
                trace.close();
                tracing = false;
                traced = true;
                printf("power: activity written up to %.3f ns\n", now_ns);
            }
        }
        if (!bench->eventsPending()) break;
        context->time(bench->nextTimeSlot());
    }
    bench->final();

    if (!file.empty() && !traced) {
        if (tracing) trace.close();
        printf("POWER-FAIL the run ended at %.3f ns, before %.3f ns\n", context->time() / ticks_per_ns, until_ns);
        return 1;
    }
    return 0;
}
