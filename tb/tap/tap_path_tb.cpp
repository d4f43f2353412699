// Tap path testbench: emulates the read path and checks every output sample
// against the reference in tap_model.cpp. Run with a fault name as the first
// argument to plant that fault in the reference instead. Such a run stops at
// the first failure unless +keep_going is given.
#include "Vtap_path.h"
#include "tap_model.h"
#include "verilated.h"

#include <algorithm>
#include <cinttypes>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <map>
#include <memory>
#include <optional>
#include <string>
#include <tuple>
#include <utility>
#include <vector>

#ifndef LANES
#define LANES 24
#endif

namespace {

constexpr int SLOTS = 6 * LANES;
constexpr int READ_LATENCY = 3;

// Receiver strobe 12 cycles after window cycle 5 reaches the tap path (T + 9
// + L, with three bus levels at 24 and at 26 lanes). Window cycle 5 of sample
// n leaves the timer in phase 5 and is presented READ_LATENCY + 2 cycles
// later, so the strobe of sample 0 is high in timer cycle 22.
constexpr int TAP_LATENCY = 12;
constexpr int64_t FIRST_STROBE = 5 + 2 + READ_LATENCY + TAP_LATENCY;

std::unique_ptr<Vtap_path> top;
std::unique_ptr<TapModel> model;
std::string fault;
int64_t cycle = 0;
int64_t begun = -1;
int64_t ticks = 0;  // cycles since the start, never set back by lock()

// window cycle 5 of every window presented, and the tick of its strobe
struct Window {
    int64_t sample;
    int64_t due;
};
std::deque<Window> pending;
bool first_after_reset = false;
std::vector<int> phases_since_release;

// Sample timer as the read path sees it. Until the reference sets the phase
// after a reset, the phase runs free and sample_index stays 0.
struct Timer {
    int phase;
    int64_t sample;  // -1 before sample 0
};
std::deque<Timer> history;  // the last READ_LATENCY + 2 cycles, oldest first
bool in_reset = false, locked = true;
int free_phase = 0;

std::map<std::string, std::pair<int, int>> tally;  // passed, failed
int printed = 0;
bool keep_going = false;

void check(const std::string &name, bool ok, const char *detail = "") {
    auto &entry = tally[name];
    if (ok) {
        entry.first++;
    } else {
        entry.second++;
        if (printed++ < 20)
            std::printf("FAIL %s at cycle %" PRId64 " %s\n", name.c_str(), cycle, detail);
        // a planted fault only has to be caught once
        if (!fault.empty() && !keep_going) {
            std::printf("fault %s: stopped at the first failure, %s\n", fault.c_str(), name.c_str());
            std::fflush(stdout);
            std::_Exit(1);
        }
    }
}

int64_t floor_div(int64_t a, int64_t b) { return a >= 0 ? a / b : -((-a + b - 1) / b); }
int64_t sample_index(int64_t c) { return floor_div(c, 6); }
int phase_of(int64_t c) { return int(c - 6 * floor_div(c, 6)); }

uint64_t mix(uint64_t x) {
    x += 0x9E3779B97F4A7C15ull;
    x = (x ^ (x >> 30)) * 0xBF58476D1CE4E5B9ull;
    x = (x ^ (x >> 27)) * 0x94D049BB133111EBull;
    return x ^ (x >> 31);
}

// Samples the read path would deliver for slot s of sample n. Windows before
// sample 0 carry full-scale words, which must neither reach a sum nor count.
uint32_t sample_word(int s, int64_t n) {
    if (n < 0)
        return s % 2 ? 0x8007FFu : 0x7FF800u;
    uint64_t r = mix(uint64_t(n) * 1000003u + s);
    int amplitude = n < 9000 ? 1500 : 2031;
    int i = int(r % (2 * amplitude + 1)) - amplitude;
    int q = int((r >> 32) % (2 * amplitude + 1)) - amplitude;
    if (n >= 2000 && n < 2010 && s == 0) {
        i = 1000 - int(n - 2000) * 301;
        q = -7 + int(n - 2000);
    }
    return (uint32_t(i & 0xFFF) << 12) | uint32_t(q & 0xFFF);
}

// hand-computed outputs: sample -> receiver -> word
std::map<int64_t, std::map<int, uint32_t>> expected_by_hand;

int32_t sign_extend_12(uint32_t value) { return int32_t((value & 0xFFF) ^ 0x800) - 0x800; }

struct Gain {
    int32_t real = 0, imag = 0;
    int shift = 0;
};
Gain staged[SLOTS];

// Word of a receiver without noise whose only products are these slots.
uint32_t hand_word(int64_t n, const std::vector<std::pair<int, Gain>> &taps) {
    int64_t sum[2] = {0, 0};
    for (auto &[slot, gain] : taps) {
        uint32_t word = sample_word(slot, n);
        int64_t xr = sign_extend_12(word >> 12), xi = sign_extend_12(word);
        int64_t part[2] = {xr * gain.real - xi * gain.imag, xr * gain.imag + xi * gain.real};
        for (int c = 0; c < 2; c++)
            sum[c] += (part[c] + (int64_t(1) << (9 + gain.shift))) >> (10 + gain.shift);
    }
    int64_t y[2];
    for (int c = 0; c < 2; c++)
        y[c] = std::clamp<int64_t>((sum[c] + 32) >> 6, -2031, 2031);
    if (fault == "handnew")
        y[1]++;
    return (uint32_t(y[0] & 0xFFF) << 12) | uint32_t(y[1] & 0xFFF);
}

// Every hand-computed word must have been compared.
void hand_words_seen() {
    char text[120] = "";
    for (auto &[n, words] : expected_by_hand)
        for (auto &[k, word] : words)
            std::snprintf(text, sizeof text, "sample %" PRId64 " receiver %d never compared", n, k);
    check("hand-computed word seen", expected_by_hand.empty(), text);
    expected_by_hand.clear();
}

void set_bits(uint32_t *words, int low, int width, uint32_t value) {
    for (int b = 0; b < width; b++) {
        int bit = low + b;
        uint32_t mask = 1u << (bit % 32);
        if ((value >> b) & 1)
            words[bit / 32] |= mask;
        else
            words[bit / 32] &= ~mask;
    }
}

uint32_t get_bits(const uint32_t *words, int low, int width) {
    uint32_t value = 0;
    for (int b = 0; b < width; b++) {
        int bit = low + b;
        value |= ((words[bit / 32] >> (bit % 32)) & 1u) << b;
    }
    return value;
}

bool running() { return locked && cycle >= 0; }
int64_t index_now() { return running() ? sample_index(cycle) : 0; }

void begin_cycle() {
    if (begun == cycle)
        return;
    begun = cycle;
    if (running() && phase_of(cycle) == 0)
        model->sample_started(uint32_t(sample_index(cycle)));
}

void compare_sample(int64_t n) {
    std::vector<uint32_t> samples(SLOTS);
    for (int s = 0; s < SLOTS; s++)
        samples[s] = sample_word(s, n);
    std::vector<uint32_t> words = model->output(uint32_t(n), samples);
    bool same = true;
    char detail[160] = "";
    for (int k = 0; k < 10; k++) {
        uint32_t got = get_bits(top->receiver_word.data(), 24 * k, 24);
        if (got != words[k] && same) {
            std::snprintf(detail, sizeof detail, "sample %" PRId64 " receiver %d got %06x expected %06x",
                          n, k, got, words[k]);
            same = false;
        }
        auto hand = expected_by_hand.find(n);
        if (hand != expected_by_hand.end() && hand->second.count(k)) {
            char text[120];
            std::snprintf(text, sizeof text, "sample %" PRId64 " receiver %d got %06x expected %06x", n, k,
                          got, hand->second[k]);
            check("hand-computed word", got == hand->second[k], text);
            hand->second.erase(k);
        }
    }
    if (expected_by_hand.count(n) && expected_by_hand[n].empty())
        expected_by_hand.erase(n);
    std::string name = "output sample";
    int64_t offset = n % 2000;
    if (n >= 2000 && (offset == 0 || offset == 1 || offset == 1999))
        name = "output at boundary +0, +1, +1999";
    check(name, same, detail);
}

// A missed strobe still takes the reference through its sample, so the
// words after it are compared with the right state.
void skip_sample(int64_t n) {
    std::vector<uint32_t> samples(SLOTS);
    for (int s = 0; s < SLOTS; s++)
        samples[s] = sample_word(s, n);
    model->output(uint32_t(n), samples);
}

// The strobe register shows in the next cycle what it took at this edge.
// Every window of a sample gets exactly one strobe, 12 cycles after its
// window cycle 5 reaches the tap path, and a window before sample 0 none.
void strobe_check(bool strobe) {
    int64_t high = ticks + 1;
    std::optional<Window> due;
    if (!pending.empty() && pending.front().due == high) {
        due = pending.front();
        pending.pop_front();
    }
    char text[160] = "";
    char place[40] = "before the lock";
    if (locked)
        std::snprintf(place, sizeof place, "in cycle %" PRId64, cycle + 1);

    if (due && due->sample < 0) {
        std::snprintf(text, sizeof text, "strobe %s for a window before sample 0", place);
        check("no strobe before sample 0", strobe == (fault == "prelock"), text);
    } else if (due) {
        std::snprintf(text, sizeof text, "no strobe for sample %" PRId64 ", due %s", due->sample, place);
        check("receiver strobe place", strobe, text);
        if (strobe)
            compare_sample(due->sample);
        else
            skip_sample(due->sample);
    } else if (strobe) {
        std::snprintf(text, sizeof text, "strobe %s with no window due", place);
        check("receiver strobe place", false, text);
    }

    // first strobe after a core reset
    int64_t first = FIRST_STROBE + (fault == "strobelate" ? 1 : 0);
    if (first_after_reset && (strobe || (locked && cycle + 1 == first))) {
        bool ok = strobe && locked && cycle + 1 == first && due && due->sample == 0;
        std::snprintf(text, sizeof text, "%s %s for sample %" PRId64 ", expected sample 0 in cycle %" PRId64,
                      strobe ? "strobe" : "no strobe", place, due ? due->sample : int64_t(-1), first);
        check("first strobe after reset", ok, text);
        first_after_reset = false;
    }
}

void tick() {
    begin_cycle();

    Timer now = {0, -1};
    if (!in_reset && !locked)
        now.phase = free_phase;
    else if (locked)
        now = {phase_of(cycle), std::max<int64_t>(sample_index(cycle), -1)};

    // The copy ports serve window cycle j of sample n two cycles after phase
    // j of that sample, and the tap path sees it READ_LATENCY cycles later.
    const Timer &window = history.front();
    for (int l = 0; l < LANES; l++)
        set_bits(top->lane_sample.data(), 24 * l, 24, sample_word(6 * l + window.phase, window.sample));
    top->lane_cycle = window.phase;
    top->lane_sample_index = uint32_t(window.sample);
    if (window.phase == 5 && !in_reset)
        pending.push_back({window.sample, ticks + TAP_LATENCY + (fault == "strobelate" ? 1 : 0)});
    if (!in_reset && (!locked || cycle < 0))
        phases_since_release.push_back(now.phase);

    int64_t index = index_now();
    top->phase = now.phase;
    top->sample_index = uint32_t(index);
    top->boundary_ahead = running() && phase_of(cycle) == 0 && index % 2000 == 0;
    top->shadow_filled = model->shadow_filled;
    top->shadow_error = model->shadow_error;

    top->clk_core = 0;
    top->eval();

    // the read path swaps its banks on this pair
    if (top->boundary_ahead) {
        bool expected = model->commits_at(uint32_t(index));
        char text[120];
        std::snprintf(text, sizeof text, "sample %" PRId64 " got %d expected %d", index, top->commit_next,
                      expected);
        check("commit_next at boundary", top->commit_next == expected, text);
    }

    top->clk_core = 1;
    top->eval();

    strobe_check(top->receiver_strobe);
    history.pop_front();
    history.push_back(now);
    if (!in_reset && !locked)
        free_phase = (free_phase + 1) % 6;
    cycle++;
    ticks++;
}

void idle(int cycles) {
    for (int i = 0; i < cycles; i++)
        tick();
}

void until_sample(int64_t n) {
    while (!(running() && sample_index(cycle) == n && phase_of(cycle) == 2))
        tick();
}

// Core reset: the tap path drops every window in flight, and the timer
// holds phase 0 and runs free after it until lock().
void core_reset(int cycles) {
    top->reset = 1;
    in_reset = true;
    locked = false;
    pending.clear();
    hand_words_seen();
    idle(cycles);
    top->reset = 0;
    in_reset = false;
    free_phase = 0;
    first_after_reset = true;
    phases_since_release.clear();
}

// The reference sets the phase, which then counts up to the strobe of
// sample 0.
void lock(int phase) {
    locked = true;
    cycle = phase == 0 ? 0 : phase - 6;
    begun = cycle - 1;
}

// The reference sets the phase one to six cycles after the release. Offset
// is how far its phase is ahead of the free-running one at that moment.
void lock_after(int reference, int offset) {
    int free_cycles = ((reference - offset) % 6 + 6) % 6;
    idle(free_cycles == 0 ? 6 : free_cycles);
    lock(reference);
}

std::string phase_list() {
    std::string text;
    for (int phase : phases_since_release)
        text += char('0' + phase);
    return text;
}

void write(uint16_t address, uint32_t data) {
    begin_cycle();
    top->bus_valid = 1;
    top->bus_write = 1;
    top->bus_address = address;
    top->bus_write_data = data;
    model->write(address, data, uint32_t(index_now()));
    tick();
    top->bus_valid = 0;
    top->bus_write = 0;
}

uint32_t read(uint16_t address) {
    begin_cycle();
    top->bus_valid = 1;
    top->bus_write = 0;
    top->bus_address = address;
    tick();
    top->bus_valid = 0;
    return top->bus_read_data;
}

void check_register(const std::string &name, uint16_t address) {
    uint32_t expected = model->read(address);
    uint32_t got = read(address);
    char detail[120];
    std::snprintf(detail, sizeof detail, "%s (0x%04x) got %08x expected %08x", name.c_str(),
                  address, got, expected);
    check("register " + name, got == expected, detail);
}

void counters() {
    check_register("LATE_COUNT", 0x0109);
    check_register("MISMATCH_COUNT", 0x010A);
    check_register("BLOCKED_COUNT", 0x010B);
    check_register("KEYFRAME_STATUS", 0x0108);
    check_register("GENERATION", 0x0104);
    check_register("COMMIT", 0x0105);
}

uint32_t gain_real(int32_t mantissa, int shift) { return (uint32_t(mantissa) & 0x3FFFF) | (uint32_t(shift) << 18); }

void stage(int slot, int32_t real, int32_t imag, int shift) {
    write(0x2000 + 2 * slot, gain_real(real, shift));
    write(0x2001 + 2 * slot, uint32_t(imag) & 0x3FFFF);
    staged[slot] = {real, imag, shift};
}

void push(uint32_t boundary, uint32_t generation, uint32_t count) {
    write(0x010D, boundary);
    write(0x010C, generation | (count << 8));
    idle(3 * SLOTS + 20);  // let the copy into the new staging buffer finish
}

uint32_t entry(int receiver, bool fresh, bool enable = true) {
    return uint32_t(enable) | (uint32_t(fresh) << 1) | (uint32_t(receiver) << 2);
}

int row_of(int lane) { return 3 * lane / LANES; }

}  // namespace

int main(int argc, char **argv) {
    Verilated::commandArgs(argc, argv);
    if (argc > 1 && argv[1][0] != '+')
        fault = argv[1];
    keep_going = Verilated::commandArgsPlusMatch("keep_going")[0] != '\0';
    top = std::make_unique<Vtap_path>();
    model = std::make_unique<TapModel>(LANES, fault);

    // reset
    history.assign(READ_LATENCY + 2, Timer{0, -1});
    core_reset(8);
    lock(0);

    // settings kept from configuration
    for (int k = 0; k < 10; k++) {
        check_register("NOISE_LEVEL", 0x0140 + 4 * k);
        check_register("SEED_LOW", 0x0141 + 4 * k);
        check_register("SEED_HIGH", 0x0142 + 4 * k);
    }

    // Noise alone. Reloading the default seed of receiver 0 at sample 20 with
    // nm = 1.0 makes sample 21 show z of the first step exactly, the byte
    // sums (-8, 28) plus 2.
    until_sample(20);
    write(0x0140, 0x10000);
    write(0x0141, 0x7F4A7C15);
    write(0x0142, 0x9E3779B9);
    uint32_t z_real = uint32_t(-6) & 0xFFF, z_imag = 30;
    if (fault == "hand")
        z_imag = 31;
    expected_by_hand[21][0] = (z_real << 12) | z_imag;
    const uint32_t levels[10] = {0x10000, 0, 0x3FFFF, 0x20000 | (3u << 18), 0x1FFFF | (15u << 18),
                                 5000,    0x12345, 0x2A000 | (1u << 18), 99134 | (7u << 18), 1};
    for (int k = 1; k < 10; k++)
        write(0x0140 + 4 * k, levels[k]);
    for (int k = 0; k < 10; k++)
        check_register("NOISE_LEVEL", 0x0140 + 4 * k);

    // first table, every slot new, committed at boundary 1
    until_sample(40);
    write(0x0140, 0);
    write(0x1000 + 0, entry(1, true));
    write(0x1000 + 9, entry(7, true));
    write(0x1000 + 50, entry(2, true));
    write(0x1000 + 61, entry(2, true));
    write(0x1000 + 100, entry(9, true));
    write(0x1000 + 143, entry(4, true));
    write(0x0104, 1 << 8);
    write(0x0105, 1);
    stage(0, 65536, 0, 0);
    stage(9, -40000, 30000, 3);
    stage(50, 99134, 57235, 7);
    stage(61, -70000, 1000, 2);
    stage(100, 131071, -131072, 0);
    stage(143, 1, -1, 15);
    push(1, 1, SLOTS);
    counters();

    // A gain of exactly 1.0 passes the sample through unchanged.
    for (int64_t n = 2000; n < 2004; n++)
        expected_by_hand[n][1] = sample_word(0, n);

    // ramps towards the second keyframe, slots from 100 on go to zero
    until_sample(2100);
    counters();
    stage(0, 32768, 0, 2);
    stage(9, 50000, -20000, 1);
    stage(50, -99134, 57235, 9);
    stage(61, -131072, 131071, 0);
    push(2, 1, 100);

    // boundary 3: a stale keyframe and one for boundary 4, both late at 3
    until_sample(4200);
    push(2, 1, 100);
    stage(0, -65536, 12000, 1);
    stage(9, 7, -7, 15);
    push(4, 1, SLOTS);
    until_sample(5900);
    counters();

    // boundary 5: wrong generation
    push(5, 9, SLOTS);
    until_sample(8100);
    counters();

    // full table, every bus used, slot 9 keeps its link
    until_sample(9100);
    write(0x0106, 1);
    for (int s = 0; s < SLOTS; s++) {
        int lane = s / 6, j = s % 6, row = row_of(lane);
        int receiver = lane % 2 ? 5 + (row + 2 * j + 1) % 5 : (row + j) % 5;
        bool enable = s % 7 != 3;
        write(0x1000 + s, entry(receiver, s != 9, enable));
    }
    check_register("TABLE_ERROR", 0x0107);
    write(0x0104, 2 << 8);
    write(0x0105, 1);
    uint64_t r = 12345;
    for (int s = 0; s < SLOTS; s++) {
        r = mix(r);
        stage(s, int32_t(r % 262144) - 131072, int32_t((r >> 20) % 262144) - 131072, int((r >> 40) % 16));
    }
    stage(9, 20000, 20000, 0);
    model->shadow_filled = false;
    push(6, 2, SLOTS);  // blocked, units not filled
    until_sample(11800);
    counters();
    model->shadow_filled = true;
    push(7, 2, SLOTS);
    until_sample(12100);
    counters();
    until_sample(12300);
    for (int s = 0; s < SLOTS; s++) {
        r = mix(r);
        stage(s, int32_t(r % 262144) - 131072, int32_t((r >> 20) % 262144) - 131072, int((r >> 40) % 5));
    }
    // Slot 20 is staged while the copy after the push is still running, so
    // the copy must leave it alone. It is first used at boundary 10.
    write(0x010D, 8);
    write(0x010C, 2 | (SLOTS << 8));
    idle(5);
    stage(20, 50000, -30000, 3);
    idle(3 * SLOTS + 20);

    // Two receivers on one bus. The loader needs four cycles before the
    // error shows in TABLE_ERROR and COMMIT, and a write to TABLE_ERROR must
    // leave it set.
    until_sample(14100);
    counters();
    until_sample(16100);
    counters();
    write(0x0106, 1);
    write(0x1000 + 0, entry(0, true));
    write(0x1000 + 6, entry(1, true));
    idle(3);
    check_register("TABLE_ERROR", 0x0107);
    check_register("COMMIT", 0x0105);
    write(0x0107, 0);
    idle(3);
    check_register("TABLE_ERROR", 0x0107);
    check_register("COMMIT", 0x0105);
    write(0x0104, 3 << 8);
    write(0x0105, 1);
    push(9, 3, SLOTS);  // blocked by the clash

    // new link in a slot that carried a strong one, committed at boundary 10
    until_sample(18100);
    counters();
    write(0x0106, 1);
    write(0x1000 + 0, entry(3, true));
    write(0x1000 + 9, entry(7, false));
    write(0x1000 + 20, entry(8, true));
    check_register("COMMIT", 0x0105);
    idle(3);
    check_register("TABLE_ERROR", 0x0107);
    stage(0, 87, -87, 12);
    stage(9, -60000, 25000, 2);
    push(10, 3, SLOTS);
    until_sample(18500);
    write(0x014D, 0x01234567);
    write(0x014E, 0x89ABCDEF);

    until_sample(20100);
    counters();
    for (int k = 0; k < 10; k++)
        check_register("SATURATION_COUNT", 0x0143 + 4 * k);
    write(0x0143 + 4 * 9, 0);
    check_register("SATURATION_COUNT", 0x0143 + 4 * 9);

    // Boundary 11 meets an empty queue, so slot 9 (after its ramp) and slot
    // 20 (loaded by its new flag) hold the exact gains of boundary 10 for
    // 2,000 samples. The noise of the receivers checked by hand from here on
    // is off, and receiver 0 goes to 1.0 for the restart of its noise.
    for (int k : {1, 2, 3, 5, 7, 8, 9})
        write(0x0140 + 4 * k, 0);
    write(0x0140, 0x10000);
    Gain held9 = staged[9], held20 = staged[20];
    for (int64_t n : {22000, 22001, 23999}) {
        expected_by_hand[n][7] = hand_word(n, {{9, held9}});
        expected_by_hand[n][8] = hand_word(n, {{20, held20}});
    }

    // Boundary 12 ramps from those exact gains, each brought to the smaller
    // of the two shifts.
    until_sample(22100);
    counters();
    stage(9, 30000, -100000, 0);
    stage(20, -40000, 20000, 1);
    stage(0, 70000, 70000, 5);
    for (auto [slot, held, receiver] : {std::tuple{9, held9, 7}, std::tuple{20, held20, 8}}) {
        int shared = std::min(held.shift, staged[slot].shift);
        Gain start = {held.real >> (held.shift - shared), held.imag >> (held.shift - shared), shared};
        expected_by_hand[24000][receiver] = hand_word(24000, {{slot, start}});
    }

    // gains for the bus clashes after the reset, a quarter each
    for (int slot : {15, 21, 27, 121, 127})
        stage(slot, 16384, 0, 0);

    // Shadow table with the kept links and an armed commit for boundary 13,
    // decided at sample 25,744 but cut off by the core reset.
    write(0x0106, 1);
    write(0x1000 + 0, entry(3, false));
    write(0x1000 + 9, entry(7, false));
    write(0x1000 + 20, entry(8, false));
    write(0x0104, 4 << 8);
    write(0x0105, 1);
    idle(3);
    check_register("TABLE_ERROR", 0x0107);
    check_register("COMMIT", 0x0105);

    // queue limit
    push(12, 3, SLOTS);
    push(13, 4, SLOTS);
    push(14, 3, SLOTS);
    push(15, 3, SLOTS);
    push(16, 3, SLOTS);
    check_register("KEYFRAME_STATUS", 0x0108);
    write(0x0108, 0x100);
    check_register("KEYFRAME_STATUS", 0x0108);
    push(16, 3, SLOTS);
    check_register("KEYFRAME_STATUS", 0x0108);

    until_sample(24100);
    counters();
    until_sample(25800);
    counters();
    for (int k = 0; k < 10; k++)
        check_register("SATURATION_COUNT", 0x0143 + 4 * k);
    std::printf("before the core reset: late %u, mismatch %u, blocked %u, generation %04x, queued %u\n",
                model->read(0x0109), model->read(0x010A), model->read(0x010B), model->read(0x0104),
                model->read(0x0108) & 7);

    // Core reset in mid-ramp with the commit of boundary 13 decided, a full
    // queue, a refused push and saturation counts. Slot 133 is staged just
    // before it, so its gain must survive too. The reset request lasts 64
    // clk_ctrl cycles, 128 core cycles, plus the synchronizer.
    until_sample(25850);
    stage(133, 16384, 0, 0);
    idle(21);
    model->core_reset();
    core_reset(131);

    // an access in the first cycle after the reset, then the free-running
    // phase until the reference sets it to 4
    write(0x010D, 1);
    check_register("KEYFRAME_BOUNDARY", 0x010D);
    idle(5);
    lock(4);

    // Gains are zero up to boundary 1, whose ramps start from zero, and
    // receiver 0 starts again from its seed, z = (-6, 30) at level 1.0.
    expected_by_hand[0][0] = ((uint32_t(-6) & 0xFFF) << 12) | (fault == "handnew" ? 31 : 30);
    for (int64_t n : {0, 1, 1999, 2000})
        for (int k : {3, 7, 8})
            expected_by_hand[n][k] = hand_word(n, {});
    counters();
    check_register("TABLE_ERROR", 0x0107);
    check_register("KEYFRAME_BOUNDARY", 0x010D);
    for (int k = 0; k < 10; k++) {
        check_register("NOISE_LEVEL", 0x0140 + 4 * k);
        check_register("SEED_LOW", 0x0141 + 4 * k);
        check_register("SEED_HIGH", 0x0142 + 4 * k);
        check_register("SATURATION_COUNT", 0x0143 + 4 * k);
    }

    // First keyframe after the reset, from the kept staging and the
    // boundary written in the first cycle, applied to the kept active table.
    write(0x010C, 3 | (SLOTS << 8));
    idle(3 * SLOTS + 20);
    check_register("KEYFRAME_STATUS", 0x0108);
    until_sample(2100);
    counters();

    // The reset disarmed the commit. Armed again, it is decided at 3,744,
    // and the entries written after that still go into the table that
    // boundary 2 makes active. Slots 15 and 21 clash on the left bus of row 0
    // in consecutive writes (the tag is forwarded), slot 27 follows on the
    // first receiver. Slots 121 and 127 clash on the right bus of row 2 in
    // the same way, and slot 133 clashes two writes later, against the
    // tag's copy. Every product of a bus goes to its first receiver.
    write(0x0105, 1);
    push(2, 4, SLOTS);
    check_register("COMMIT", 0x0105);
    until_sample(3760);
    write(0x1000 + 15, entry(1, true));
    write(0x1000 + 21, entry(2, true));
    write(0x1000 + 27, entry(1, true));
    write(0x1000 + 121, entry(9, true));
    write(0x1000 + 127, entry(5, true));
    idle(2);
    write(0x1000 + 133, entry(5, true));
    idle(3);
    check_register("TABLE_ERROR", 0x0107);
    check_register("COMMIT", 0x0105);
    Gain quarter = {16384, 0, 0};
    for (int64_t n : {4000, 4001, 4099}) {
        expected_by_hand[n][1] = hand_word(n, {{15, quarter}, {21, quarter}, {27, quarter}});
        expected_by_hand[n][2] = hand_word(n, {});
        expected_by_hand[n][9] = hand_word(n, {{121, quarter}, {127, quarter}, {133, quarter}});
        expected_by_hand[n][5] = hand_word(n, {});
    }
    until_sample(4110);
    counters();
    check_register("TABLE_ERROR", 0x0107);
    hand_words_seen();
    std::printf("late %u, mismatch %u, blocked %u, generation %04x, saturation of receiver 0 %u\n",
                model->read(0x0109), model->read(0x010A), model->read(0x010B), model->read(0x0104),
                model->read(0x0143));

    // Core resets in mid-run, released at each of the six cycles against a
    // reference that sets phase 4. Before each, a commit with new flags puts
    // lanes 0 and 1 on receivers 6 and 2 with their whole gains from the
    // boundary on, so those receivers saturate now and then. The windows
    // before sample 0 carry full-scale samples through the same table.
    until_sample(4200);
    for (int offset = 0; offset < 6; offset++) {
        uint32_t generation = 5 + offset;
        write(0x0106, 1);
        for (int s = 0; s < 12; s++) {
            write(0x1000 + s, entry(s < 6 ? 6 : 2, true));
            stage(s, s < 6 ? 32768 : 40000, s < 6 ? 0 : -30000, 0);
        }
        write(0x0104, generation << 8);
        write(0x0105, 1);
        idle(3);
        check_register("TABLE_ERROR", 0x0107);
        push(offset == 0 ? 3 : 1, generation, SLOTS);
        until_sample(offset == 0 ? 6100 : 2100);
        idle(offset);
        counters();
        for (int k = 0; k < 10; k++)
            check_register("SATURATION_COUNT", 0x0143 + 4 * k);
        uint32_t saturated[2] = {model->read(0x0143 + 4 * 2), model->read(0x0143 + 4 * 6)};

        model->core_reset();
        core_reset(131);
        lock_after(4, offset);
        until_sample(40);
        std::printf("offset %d: saturation counts %u and %u on receivers 2 and 6 at the reset, "
                    "timer phases %s before sample 0\n",
                    offset, saturated[0], saturated[1], phase_list().c_str());
        counters();
        for (int k = 0; k < 10; k++)
            check_register("SATURATION_COUNT", 0x0143 + 4 * k);
    }

    // The other reference phases, without traffic. Phase 0 starts sample 0
    // in the lock cycle, so the window before it has no window cycle 5 when
    // the release was less than six cycles earlier.
    for (int reference : {0, 1, 2, 3, 5})
        for (int offset = 0; offset < 6; offset++) {
            idle(offset);
            model->core_reset();
            core_reset(131);
            lock_after(reference, offset);
            until_sample(8);
        }
    counters();
    for (int k = 0; k < 10; k++)
        check_register("SATURATION_COUNT", 0x0143 + 4 * k);
    hand_words_seen();

    int passed = 0, failed = 0;
    for (auto &entry : tally) {
        std::printf("%-36s %6d passed %4d failed\n", entry.first.c_str(), entry.second.first,
                    entry.second.second);
        passed += entry.second.first;
        failed += entry.second.second;
    }
    top->final();
    top.reset();
    std::printf("%d passed, %d failed\n", passed, failed);
    return failed ? 1 : 0;
}
