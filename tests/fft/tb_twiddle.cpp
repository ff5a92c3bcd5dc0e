// Verilator testbench for fft_twiddle: one input pair per line, every line a clock enable.
#include <cstdio>
#include <memory>

#include "Vfft_twiddle.h"
#include "verilated.h"

int main(int argc, char** argv) {
    const auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    if (argc < 3) {
        std::fprintf(stderr, "usage: %s inputs.txt outputs.txt\n", argv[0]);
        return 2;
    }
    FILE* inputs = std::fopen(argv[1], "r");
    FILE* outputs = std::fopen(argv[2], "w");
    if (!inputs || !outputs) {
        std::fprintf(stderr, "cannot open %s or %s\n", argv[1], argv[2]);
        return 2;
    }
    const auto dut = std::make_unique<Vfft_twiddle>(context.get());

    // RESET
    dut->ce = 0;
    dut->rst = 1;
    for (int i = 0; i < 2; ++i) {
        dut->clk = 0;
        dut->eval();
        dut->clk = 1;
        dut->eval();
    }
    dut->rst = 0;

    int re, im;
    while (std::fscanf(inputs, "%d %d", &re, &im) == 2) {
        dut->ce = 1;
        dut->in_re = re & 0x3FFFF;
        dut->in_im = im & 0x3FFFF;
        dut->clk = 0;
        dut->eval();
        dut->clk = 1;
        dut->eval();
        const int out_re = (static_cast<int>(dut->out_re) << 14) >> 14;
        const int out_im = (static_cast<int>(dut->out_im) << 14) >> 14;
        std::fprintf(outputs, "%d %d\n", out_re, out_im);
    }
    dut->final();
    std::fclose(inputs);
    std::fclose(outputs);
    return 0;
}
