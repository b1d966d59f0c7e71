// engine testbench: drives txfm_engine with the cases of a vector file and
// checks every output beat; prints one line a case and a summary
//
// usage: tb_engine VECTORS [--stall PERCENT] [--seed N] [--interval N] [--overlap] [--quiet]
//
// --interval N offers an input beat only every Nth cycle, as the coefficient
// buffer does for HEVC columns (N = 2). Without stalls and at one beat a
// cycle, every four-point pass that streams (all but the AV1 4x8 rows, which
// are scaled first) must give each output beat at most four cycles after its
// input beat
//
// --overlap runs the cases as one stream of units: the next command is
// offered as soon as the one before is taken and its inputs follow the inputs
// before, so the engine may start a unit while the one before still drains.
// Each case then prints the cycles since the last output beat of the case
// before

#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <fstream>
#include <map>
#include <memory>
#include <random>
#include <sstream>
#include <string>
#include <vector>

#include "Vtxfm_engine.h"
#include "verilated.h"

namespace {

struct Case {
    std::string name;
    int pass2 = 0, codec = 0, size_w = 0, size_h = 0, kernel_row = 0, kernel_col = 0;
    int depth10 = 0, illegal = 0, vectors = 0, beats_in = 0, beats_out = 0;
    std::vector<std::string> inputs;
    std::vector<std::string> outputs;
};

// hexadecimal text to little-endian 32-bit words
void to_words(const std::string &hex, uint32_t *words, int count) {
    for (int w = 0; w < count; ++w) words[w] = 0;
    int bit = 0;
    for (int i = static_cast<int>(hex.size()) - 1; i >= 0; --i, bit += 4) {
        int nibble = std::stoi(hex.substr(i, 1), nullptr, 16);
        if (bit / 32 < count) words[bit / 32] |= static_cast<uint32_t>(nibble) << (bit % 32);
    }
}

std::vector<Case> read_cases(const char *path) {
    std::ifstream in(path);
    if (!in) {
        std::fprintf(stderr, "cannot read %s\n", path);
        std::exit(2);
    }
    std::vector<Case> cases;
    std::string line;
    while (std::getline(in, line)) {
        std::istringstream fields(line);
        std::string tag;
        fields >> tag;
        if (tag == "case") {
            Case c;
            fields >> c.name >> c.pass2 >> c.codec >> c.size_w >> c.size_h >> c.kernel_row >>
                c.kernel_col >> c.depth10 >> c.illegal >> c.vectors >> c.beats_in >> c.beats_out;
            cases.push_back(c);
        } else if (tag == "i") {
            std::string hex;
            fields >> hex;
            cases.back().inputs.push_back(hex);
        } else if (tag == "o") {
            std::string hex;
            fields >> hex;
            cases.back().outputs.push_back(hex);
        }
    }
    return cases;
}

bool beat_matches(Vtxfm_engine *dut, const Case &c, size_t beat) {
    uint32_t expect[3];
    to_words(c.outputs[beat], expect, 3);
    int vector = static_cast<int>(beat) / c.beats_out;
    int index = 4 * (static_cast<int>(beat) % c.beats_out);
    bool last = beat + 1 == c.outputs.size();
    return (dut->out_data[0] == expect[0]) && (dut->out_data[1] == expect[1]) &&
           ((dut->out_data[2] & 0xFFFFF) == (expect[2] & 0xFFFFF)) && dut->out_vector == vector &&
           dut->out_index == index && dut->out_last == last;
}

// every case as one unit of a continuous stream; returns the failed cases
int run_overlap(Vtxfm_engine *dut, const std::vector<Case> &cases, int stall, int interval, bool quiet,
                std::mt19937 &rng, uint64_t &cycle) {
    auto chance = [&](int percent) { return static_cast<int>(rng() % 100) < percent; };
    uint64_t limit = cycle + 20000;
    for (const Case &c : cases) limit += 200ull * (c.inputs.size() + c.outputs.size());
    size_t command = 0, in_case = 0, in_beat = 0, out_case = 0, out_beat = 0;
    std::vector<int> mismatches(cases.size(), 0);
    std::vector<uint64_t> done(cases.size(), 0);
    uint64_t start = cycle;
    while (out_case < cases.size() && cycle < limit) {
        bool offer_command = command < cases.size();
        if (offer_command) {
            const Case &c = cases[command];
            dut->cmd_pass2 = c.pass2;
            dut->cmd_codec = c.codec;
            dut->cmd_size_w = c.size_w;
            dut->cmd_size_h = c.size_h;
            dut->cmd_kernel_row = c.kernel_row;
            dut->cmd_kernel_col = c.kernel_col;
            dut->cmd_depth10 = c.depth10;
            dut->cmd_illegal = c.illegal;
        }
        dut->cmd_valid = offer_command;
        bool offer = in_case < command && !chance(stall) && (cycle - start) % interval == 0;
        dut->in_valid = offer;
        if (offer) {
            uint32_t words[3];
            to_words(cases[in_case].inputs[in_beat], words, 3);
            dut->in_data[0] = words[0];
            dut->in_data[1] = words[1];
            dut->in_data[2] = words[2];
        }
        dut->out_ready = !chance(stall);
        dut->clk = 0;
        dut->eval();
        bool command_taken = offer_command && dut->cmd_ready;
        bool in_taken = offer && dut->in_ready;
        if (dut->out_valid && dut->out_ready) {
            const Case &c = cases[out_case];
            if (!beat_matches(dut, c, out_beat)) {
                if (!mismatches[out_case]++ ) {
                    std::printf("%s: beat %zu got %05x%08x%08x v%d i%d l%d want %s\n", c.name.c_str(), out_beat,
                                dut->out_data[2] & 0xFFFFF, dut->out_data[1], dut->out_data[0], dut->out_vector,
                                dut->out_index, dut->out_last, c.outputs[out_beat].c_str());
                }
            }
            if (++out_beat == c.outputs.size()) {
                done[out_case++] = cycle;
                out_beat = 0;
            }
        }
        dut->clk = 1;
        dut->eval();
        ++cycle;
        if (command_taken) ++command;
        if (in_taken && ++in_beat == cases[in_case].inputs.size()) {
            ++in_case;
            in_beat = 0;
        }
    }
    dut->cmd_valid = 0;
    dut->in_valid = 0;
    dut->out_ready = 0;
    dut->clk = 0;
    dut->eval();
    dut->clk = 1;
    dut->eval();
    ++cycle;
    bool hung = out_case < cases.size();
    bool idle = dut->idle;
    int failed = 0;
    for (size_t k = 0; k < cases.size(); ++k) {
        bool fail = mismatches[k] || k >= out_case;
        failed += fail;
        if (!quiet || fail) {
            std::printf("%-48s %s interval %6llu\n", cases[k].name.c_str(), fail ? "FAIL" : "pass",
                        static_cast<unsigned long long>(k < out_case ? done[k] - (k ? done[k - 1] : start) : 0));
        }
    }
    if (hung) std::printf("stopped after %zu of %zu units\n", out_case, cases.size());
    if (!idle) std::printf("engine busy after the last unit\n");
    if (in_case < cases.size()) std::printf("inputs left\n");
    if (!idle || in_case < cases.size()) ++failed;
    return failed;
}

}  // namespace

int main(int argc, char **argv) {
    if (argc < 2) {
        std::fprintf(stderr, "usage: %s VECTORS [--stall PERCENT] [--seed N] [--interval N] [--quiet]\n",
                     argv[0]);
        return 2;
    }
    int stall = 0;
    int interval = 1;
    unsigned seed = 1;
    bool quiet = false;
    bool overlap = false;
    for (int a = 2; a < argc; ++a) {
        if (!std::strcmp(argv[a], "--stall") && a + 1 < argc) stall = std::atoi(argv[++a]);
        else if (!std::strcmp(argv[a], "--seed") && a + 1 < argc) seed = std::atoi(argv[++a]);
        else if (!std::strcmp(argv[a], "--interval") && a + 1 < argc) interval = std::atoi(argv[++a]);
        else if (!std::strcmp(argv[a], "--quiet")) quiet = true;
        else if (!std::strcmp(argv[a], "--overlap")) overlap = true;
    }
    std::vector<Case> cases = read_cases(argv[1]);
    if (cases.empty()) {
        std::fprintf(stderr, "no cases in %s\n", argv[1]);
        return 2;
    }

    auto context = std::make_unique<VerilatedContext>();
    auto dut = std::make_unique<Vtxfm_engine>(context.get());
    std::mt19937 rng(seed);
    auto chance = [&](int percent) { return static_cast<int>(rng() % 100) < percent; };

    uint64_t cycle = 0;
    auto tick = [&]() {
        dut->clk = 0;
        dut->eval();
        dut->clk = 1;
        dut->eval();
        ++cycle;
    };

    dut->test_mode = 0;
    dut->rst_n = 0;
    dut->cmd_valid = 0;
    dut->in_valid = 0;
    dut->out_ready = 0;
    for (int i = 0; i < 4; ++i) tick();
    dut->rst_n = 1;
    tick();

    int failed_cases = 0;
    std::map<std::string, int> failures;
    if (overlap) {
        failed_cases = run_overlap(dut.get(), cases, stall, interval, quiet, rng, cycle);
        std::printf("%zu cases, %d failed\n", cases.size(), failed_cases);
        dut->final();
        return failed_cases ? 1 : 0;
    }
    for (const Case &c : cases) {
        dut->cmd_pass2 = c.pass2;
        dut->cmd_codec = c.codec;
        dut->cmd_size_w = c.size_w;
        dut->cmd_size_h = c.size_h;
        dut->cmd_kernel_row = c.kernel_row;
        dut->cmd_kernel_col = c.kernel_col;
        dut->cmd_depth10 = c.depth10;
        dut->cmd_illegal = c.illegal;
        dut->cmd_valid = 1;
        uint64_t start = cycle;
        uint64_t limit = cycle + 20000 + 200ull * c.inputs.size() + 200ull * c.outputs.size();
        while (true) {
            dut->clk = 0;
            dut->eval();
            bool taken = dut->cmd_ready;
            dut->clk = 1;
            dut->eval();
            ++cycle;
            if (taken) break;
            if (cycle > limit) break;
        }
        dut->cmd_valid = 0;
        size_t sent = 0, received = 0;
        int mismatches = 0;
        std::string first_error;
        uint64_t first_out = 0;
        std::vector<uint64_t> in_cycles;
        uint64_t latency = 0;
        bool four_point = c.beats_in == 1 && c.beats_out == 1 &&
                          !(c.codec == 3 && !c.pass2 && c.size_w == 0 && c.size_h == 1) && !c.illegal;
        while ((received < c.outputs.size() || sent < c.inputs.size()) && cycle < limit) {
            bool offer = sent < c.inputs.size() && !chance(stall) && (cycle - start) % interval == 0;
            dut->in_valid = offer;
            if (offer) {
                uint32_t words[3];
                to_words(c.inputs[sent], words, 3);
                dut->in_data[0] = words[0];
                dut->in_data[1] = words[1];
                dut->in_data[2] = words[2];
            }
            dut->out_ready = !chance(stall);
            dut->clk = 0;
            dut->eval();
            bool in_taken = offer && dut->in_ready;
            bool out_taken = dut->out_valid && dut->out_ready;
            if (out_taken) {
                uint32_t expect[3];
                to_words(c.outputs[received], expect, 3);
                int vector = static_cast<int>(received) / c.beats_out;
                int index = 4 * (static_cast<int>(received) % c.beats_out);
                bool last = received + 1 == c.outputs.size();
                bool ok = (dut->out_data[0] == expect[0]) && (dut->out_data[1] == expect[1]) &&
                          ((dut->out_data[2] & 0xFFFFF) == (expect[2] & 0xFFFFF)) &&
                          dut->out_vector == vector && dut->out_index == index && dut->out_last == last;
                if (!ok) {
                    ++mismatches;
                    if (first_error.empty()) {
                        char text[256];
                        std::snprintf(text, sizeof text,
                                      "beat %zu (vector %d index %d): got %05x%08x%08x v%d i%d l%d want %s",
                                      received, vector, index, dut->out_data[2] & 0xFFFFF, dut->out_data[1],
                                      dut->out_data[0], dut->out_vector, dut->out_index, dut->out_last,
                                      c.outputs[received].c_str());
                        first_error = text;
                    }
                }
                if (received == 0) first_out = cycle - start;
                if (received < in_cycles.size() && cycle - in_cycles[received] > latency)
                    latency = cycle - in_cycles[received];
                ++received;
            }
            dut->clk = 1;
            dut->eval();
            ++cycle;
            if (in_taken) {
                in_cycles.push_back(cycle - 1);
                ++sent;
            }
        }
        dut->in_valid = 0;
        dut->out_ready = 0;
        // the engine must be idle once the unit's last beat has left
        tick();
        bool hung = received < c.outputs.size();
        bool was_idle = dut->idle;
        if (hung || !was_idle) {
            // recover for the next case
            dut->rst_n = 0;
            tick();
            tick();
            dut->rst_n = 1;
            tick();
        }
        bool extra_input = sent < c.inputs.size();
        bool slow = four_point && stall == 0 && interval == 1 && latency > 4;
        bool fail = mismatches || hung || extra_input || !was_idle || slow;
        if (fail) {
            ++failed_cases;
            std::string group = c.name.substr(0, c.name.find('_', c.name.find('_') + 1));
            ++failures[group];
        }
        if (!quiet || fail) {
            std::printf("%-48s %s cycles %6llu first %5llu%s%s%s%s\n", c.name.c_str(), fail ? "FAIL" : "pass",
                        static_cast<unsigned long long>(cycle - start), static_cast<unsigned long long>(first_out),
                        hung ? " (stopped early)" : (was_idle ? "" : " (busy after the unit)"),
                        extra_input ? " (inputs left)" : "", slow ? " (four-point latency over 4)" : "",
                        first_error.empty() ? "" : (" " + first_error).c_str());
        }
    }
    std::printf("%zu cases, %d failed\n", cases.size(), failed_cases);
    for (const auto &entry : failures) std::printf("  failed %s: %d\n", entry.first.c_str(), entry.second);
    dut->final();
    return failed_cases ? 1 : 0;
}
