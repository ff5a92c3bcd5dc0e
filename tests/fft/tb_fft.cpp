// Verilator testbench: drives fft_engine from a stimulus file, one line per clock.
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <memory>

#include "Vfft_engine.h"
#include "verilated.h"

int main(int argc, char** argv) {
    const auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    if (argc < 3) {
        std::fprintf(stderr, "usage: %s stimulus.txt outputs.txt\n", argv[0]);
        return 2;
    }
    FILE* stimulus = std::fopen(argv[1], "r");
    FILE* outputs = std::fopen(argv[2], "w");
    if (!stimulus || !outputs) {
        std::fprintf(stderr, "cannot open %s or %s\n", argv[1], argv[2]);
        return 2;
    }
    const auto dut = std::make_unique<Vfft_engine>(context.get());

    dut->clk = 0;
    dut->rst = 1;
    dut->eval();

    char line[256];
    long cycle = 0;
    long lines = 0;
    while (std::fgets(line, sizeof line, stimulus)) {
        unsigned reset, valid, tag, schedule0, schedule1;
        unsigned long long sample;
        if (std::sscanf(line, "%u %u %llx %x %x %x", &reset, &valid, &sample, &tag,
                        &schedule0, &schedule1) != 6) {
            std::fprintf(stderr, "bad stimulus line %ld: %s", lines + 1, line);
            return 2;
        }
        ++lines;

        // INPUTS FOR THIS CYCLE
        dut->rst = reset;
        dut->in_valid = valid;
        dut->in_sample = sample;
        dut->in_tag = tag;
        dut->schedule0 = schedule0;
        dut->schedule1 = schedule1;
        dut->clk = 0;
        dut->eval();

        // RISING EDGE
        dut->clk = 1;
        dut->eval();
        ++cycle;

        // OUTPUTS SEEN IN THE NEW CYCLE
        if (dut->out_valid) {
            const int re = (static_cast<int>(dut->out_re) << 14) >> 14;
            const int im = (static_cast<int>(dut->out_im) << 14) >> 14;
            std::fprintf(outputs, "%ld %u %d %d %u %u\n", cycle, dut->out_index, re, im,
                         dut->out_tag, dut->out_sat_count);
        }
    }
    dut->final();
    std::fclose(stimulus);
    std::fclose(outputs);
    std::printf("tb_fft: %ld cycles\n", cycle);
    return 0;
}
