#include <cmath>
#include <cstdio>
#include <cstring>
#include <memory>
#include <string>
#include <unistd.h>

#include <verilated.h>
#include <verilated_saif_c.h>

#include "Vcanakkale_pns_tb.h"

namespace {

std::string start_line;
std::string end_line;
bool started = false;
bool ended = false;

// The bench marks its measurement window only in its printed FIGURE lines, so standard output is scanned line by
// line as it is written.
ssize_t scan_output(void*, const char* text, size_t size) {
    const std::string line(text, size);
    if (line.find(start_line) != std::string::npos)
        started = true;
    if (line.find(end_line) != std::string::npos)
        ended = true;
    size_t written = 0;
    while (written < size) {
        const ssize_t count = write(STDOUT_FILENO, text + written, size - written);
        if (count <= 0)
            return -1;
        written += count;
    }
    return size;
}

std::string plusarg(VerilatedContext& context, const std::string& name) {
    const std::string match = context.commandArgsPlusMatch((name + "=").c_str());
    return match.empty() ? "" : match.substr(name.size() + 2);
}

}  // namespace

int main(int argc, char** argv) {
    stdout = fopencookie(nullptr, "w", cookie_io_functions_t{nullptr, scan_output, nullptr, nullptr});
    setvbuf(stdout, nullptr, _IOLBF, 0);

    const std::unique_ptr<VerilatedContext> context{new VerilatedContext};
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    const std::string window = plusarg(*context, "window");
    const std::string activity = plusarg(*context, "activity");
    if (window.empty() || activity.empty()) {
        printf("POWER_SIM needs +window=NAME and +activity=FILE\n");
        return 1;
    }
    start_line = "FIGURE " + window + "_start_ns ";
    end_line = "FIGURE " + window + "_end_ns ";

    const std::unique_ptr<Vcanakkale_pns_tb> top{new Vcanakkale_pns_tb{context.get()}};
    VerilatedSaifC trace;
    top->trace(&trace, 99);

    // trace times count from the window start, since the SAIF duration is the last time dumped
    uint64_t start = 0;
    while (!context->gotFinish()) {
        top->eval();
        if (trace.isOpen()) {
            trace.dump(context->time() - start);
            if (ended) {
                trace.close();
                const double nanoseconds = std::pow(10.0, context->timeprecision() + 9);
                printf("POWER_SIM window %s %.3f to %.3f ns\n", window.c_str(), start * nanoseconds,
                       context->time() * nanoseconds);
            }
        } else if (started && !ended) {
            start = context->time();
            trace.open(activity.c_str());
            trace.dump(0);
        }
        if (!top->eventsPending())
            break;
        context->time(top->nextTimeSlot());
    }
    top->final();
    if (trace.isOpen())
        trace.close();
    fflush(stdout);
    return 0;
}
