#include <memory>

#include "Vbench.h"
#include "verilated.h"
#include "verilated_saif_c.h"

int main(int argc, char** argv) {
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    auto bench = std::make_unique<Vbench>(context.get());

    // ACTIVITY OF EVERY SIGNAL
    const char* path = context->commandArgsPlusMatch("saif=");
    auto saif = std::make_unique<VerilatedSaifC>();
    bench->trace(saif.get(), 99);
    saif->open(*path ? path + 6 : "workload.saif");

    while (!context->gotFinish()) {
        bench->eval();
        saif->dump(context->time());
        if (!bench->eventsPending()) break;
        context->time(bench->nextTimeSlot());
    }
    bench->final();
    saif->close();
    return context->gotFinish() ? 0 : 1;
}
