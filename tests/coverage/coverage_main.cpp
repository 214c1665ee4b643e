// ============================================================================
// coverage_main.cpp : testbench main that keeps coverage of failed runs
// ============================================================================
#include "verilated.h"
#include "verilated_cov.h"
#include "Vtb_top.h"

#include <memory>

int main(int argc, char** argv) {
    const std::unique_ptr<VerilatedContext> contextp{new VerilatedContext};
    contextp->threads(1);
    contextp->commandArgs(argc, argv);

    // A $fatal or $stop ends the run here instead of aborting the process,
    // so a failing case still writes its coverage and exits with status 1.
    contextp->fatalOnError(false);

    const std::unique_ptr<Vtb_top> topp{new Vtb_top{contextp.get(), ""}};

    while (!contextp->gotFinish()) {
        topp->eval();
        if (!topp->eventsPending()) break;
        contextp->time(topp->nextTimeSlot());
    }
    if (!contextp->gotFinish()) {
        VL_PRINTF("%%Error: no events left before $finish\n");
        contextp->gotError(true);
    }

    topp->final();
    contextp->coveragep()->write();
    return contextp->gotError() ? 1 : 0;
}
