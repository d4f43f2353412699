// Bit-level testbench of two lanes blocks joined by serial links
#include "Vlanes.h"
#include "verilated.h"

#include <algorithm>
#include <cmath>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <functional>
#include <random>
#include <string>
#include <vector>

namespace {

constexpr int STREAMS = 18;
constexpr int NODES = 10;
constexpr int EXPORTS = 8;
constexpr int NO_SOURCE = 31;
constexpr int RECEIVER_STROBE_CYCLE = 1;  // absolute cycle of receiver_strobe within a sample

// The links stand for the transmit cell, the cable and the receive cell. With
// the cell models a bit leaves 6 bit times after tx_bits and reaches rx_bits
// 4 bit times after the pin, so a 2 m mesh cable (10 ns) is 10 + 5 bits.
constexpr int CELL_BITS = 10;

// DELAYF taps of 25 ps against a bit of 2.083 ns. A sample taken within
// EDGE_TAPS of a bit edge takes the bit on either side of it at random.
constexpr double TAPS_PER_BIT = 2083.3 / 25.0;
constexpr double EDGE_TAPS = 4.0;
constexpr int LAST_TAP = 127;

uint64_t mix(uint64_t value) {
    value += 0x9E3779B97F4A7C15ull;
    value = (value ^ (value >> 30)) * 0xBF58476D1CE4E5B9ull;
    value = (value ^ (value >> 27)) * 0x94D049BB133111EBull;
    return value ^ (value >> 31);
}

// tone: fs/4 at 45 degrees, I and Q always +-707. noise: I of 1 LSB rms, Q
// held at -3. clip: full scale with one I in eight at 2032 to 2047.
enum class DataMode { quiet, full_scale, reserved, tone, noise, clip };

int component(uint64_t bits, DataMode mode) {
    switch (mode) {
    case DataMode::quiet:
        return int(bits % 241) - 120;
    case DataMode::full_scale:
        if ((bits & 3) == 0) return 2031;
        if ((bits & 3) == 1) return -2031;
        return int((bits >> 2) % 4063) - 2031;
    case DataMode::reserved:
        return (bits & 1) ? 2032 : -2032;
    case DataMode::tone:
    case DataMode::noise:
    case DataMode::clip:
        break;
    }
    return 0;
}

int signed12(uint32_t field) { return int(field & 0xFFF) - ((field & 0x800) ? 4096 : 0); }

// A link also holds the DELAYF of the receive lane it feeds. `eye` is where
// the sampling point lies after the far end's bit edge at tap 0, and every
// tap moves it 25 ps earlier. Each bit edge that it crosses backwards adds a
// whole bit to the link, so the last bit taken is taken again.
struct Link {
    std::deque<uint8_t> bits;
    enum class State { normal, stuck_low, stuck_high, toggling, inverted } state = State::normal;
    std::mt19937_64 random{1};
    int tap = 0;
    double eye = TAPS_PER_BIT / 2;
    int slip = 0;
    double offset = TAPS_PER_BIT / 2;  // sampling point after the edge that starts its bit
    std::deque<uint8_t> taken;
    std::mt19937_64 edge_random{2};

    void set_delay(int delay) { bits.assign(delay, 0); }
    void push(unsigned group) {
        for (int bit = 3; bit >= 0; --bit) bits.push_back((group >> bit) & 1);
    }

    // A new tap or eye position, with the bits gained or lost at the edges crossed.
    void place(double new_eye, int new_tap) {
        eye = new_eye;
        tap = new_tap;
        double point = eye - tap;
        int new_slip = -int(std::floor(point / TAPS_PER_BIT));
        offset = point + new_slip * TAPS_PER_BIT;
        for (; slip < new_slip; ++slip) {
            bits.push_front(taken.empty() ? 0 : taken.back());
            if (!taken.empty()) taken.pop_back();
        }
        for (; slip > new_slip; --slip) bits.pop_front();
    }
    void reset_tap() {
        tap = 0;
        eye = TAPS_PER_BIT / 2;
        slip = 0;
        offset = eye;
        taken.clear();
        edge_random.seed(2);
    }

    unsigned pop() {
        bool early = offset < EDGE_TAPS;
        bool late = offset > TAPS_PER_BIT - EDGE_TAPS;
        unsigned group = 0;
        for (int bit = 3; bit >= 0; --bit) {
            uint8_t value = bits.front();
            if (early || late) {
                uint8_t neighbour = early ? (taken.empty() ? value : taken.back()) : (bits.size() > 1 ? bits[1] : value);
                if (edge_random() & 1) value = neighbour;
            }
            group |= unsigned(value) << bit;
            taken.push_back(bits.front());
            if (taken.size() > 4) taken.pop_front();
            bits.pop_front();
        }
        switch (state) {
        case State::normal: return group;
        case State::stuck_low: return 0;
        case State::stuck_high: return 0xF;
        case State::toggling: return unsigned(random()) & 0xF;
        case State::inverted: return group ^ 0xF;
        }
        return group;
    }
    void shorten(int count) {
        for (int index = 0; index < count; ++index) bits.pop_front();
    }
};

struct Tracker {
    bool locked = false;
    int latency = -1;
    int candidate = -1;
    int candidate_count = 0;
    long good = 0;
    long errors = 0;
    long invalid = 0;
    long losses = 0;
    long mute = 0;
    long illegal = 0;
    void clear_counts() { good = errors = invalid = losses = mute = illegal = 0; }
};

struct Side {
    Vlanes* dut = nullptr;
    int phase_offset = 0;
    int index = 0;
    std::vector<std::vector<uint32_t>> words = std::vector<std::vector<uint32_t>>(NODES);
    DataMode mode[NODES] = {};
    int export_source[EXPORTS] = {};
    Tracker track[STREAMS];
    // data words of a checked stream must look like DataMode::noise
    bool noise_check[STREAMS] = {};
    long latches = 0;
    long delay_loads[STREAMS] = {};
    long delay_up[STREAMS] = {};  // taps moved since the last load
    long delay_down[STREAMS] = {};
    bool delay_load_level[STREAMS] = {};
    bool delay_move_level[STREAMS] = {};
    bool reset = true;
    // bus command for the coming cycle
    bool bus_valid = false;
    bool bus_write = false;
    uint32_t bus_address = 0;
    uint32_t bus_data = 0;
};

template <typename Wide>
uint32_t get_bits(const Wide& value, int low, int width) {
    uint32_t result = 0;
    for (int bit = 0; bit < width; ++bit) {
        int position = low + bit;
        if ((value[position / 32] >> (position % 32)) & 1) result |= 1u << bit;
    }
    return result;
}

template <typename Wide>
void set_bits(Wide& value, int low, int width, uint32_t field) {
    for (int bit = 0; bit < width; ++bit) {
        int position = low + bit;
        uint32_t mask = 1u << (position % 32);
        if ((field >> bit) & 1)
            value[position / 32] |= mask;
        else
            value[position / 32] &= ~mask;
    }
}

class Bench {
public:
    VerilatedContext* context;
    Side side[2];
    // node[s][k]: side s node transmitter k to the other side's node receiver k
    Link node[2][NODES];
    // mesh[s][t]: side s transmit lane 10 + t to the other side's receive lane,
    // mesh A of one side faces mesh B of the other
    Link mesh[2][EXPORTS];
    // converter[s][k]: node link k of side s carries the raw receiver words of
    // side s at the transmitter's word phase, as a converter would, without
    // the lane protocol.
    bool converter[2][NODES] = {};
    long cycle = 0;
    int passed = 0;
    int failed = 0;
    bool verbose = false;

    explicit Bench(VerilatedContext* context) : context(context) {
        for (int s = 0; s < 2; ++s) {
            side[s].dut = new Vlanes{context};
            side[s].index = s;
        }
    }

    // A fresh model starts from the configuration values, as after power-up.
    void power_up() {
        for (auto& item : side) {
            item.dut->final();
            delete item.dut;
            item.dut = new Vlanes{context};
        }
    }
    ~Bench() {
        for (auto& item : side) {
            item.dut->final();
            delete item.dut;
        }
    }

    void check(bool condition, const std::string& name) {
        if (condition) {
            ++passed;
            std::printf("PASS %s\n", name.c_str());
        } else {
            ++failed;
            std::printf("FAIL %s\n", name.c_str());
        }
    }

    // The receive lane fed by side s's transmit lane.
    static int far_receive_lane(int lane) {
        if (lane < NODES) return lane;
        return lane < 14 ? lane + 4 : lane - 4;
    }

    uint32_t word_at(int s, int k, long sample) {
        auto& list = side[s].words[k];
        while (long(list.size()) <= sample) {
            uint64_t bits = mix((uint64_t(s) << 56) ^ (uint64_t(k) << 48) ^ uint64_t(list.size()));
            DataMode mode = side[s].mode[k];
            int i = component(bits, mode);
            int q = component(bits >> 20, mode);
            if (mode == DataMode::tone) {
                int quarter = int(list.size() % 4);
                i = (quarter == 0 || quarter == 3) ? 707 : -707;
                q = quarter < 2 ? 707 : -707;
            } else if (mode == DataMode::noise) {
                i = __builtin_popcountll(bits & 0xF) - 2;
                q = -3;
            } else if (mode == DataMode::clip) {
                i = (bits & 7) == 0 ? 2032 + int((bits >> 3) & 15) : component(bits >> 8, DataMode::full_scale);
                q = component(bits >> 28, DataMode::full_scale);
            }
            list.push_back(((uint32_t(i) & 0xFFF) << 12) | (uint32_t(q) & 0xFFF));
        }
        return sample >= 0 ? list[sample] : 0xFFFFFFFF;
    }

    // Side and node whose receiver words stream `stream` of side s carries, or -1.
    int source_of(int s, int stream, int& source_side) {
        int other = 1 - s;
        if (stream < NODES) {
            source_side = other;
            return stream;
        }
        // receive lane 10 + e is fed by the other side's export lane 4 + e and
        // receive lane 14 + e by its export lane e
        int export_index = stream < 14 ? stream - 10 + 4 : stream - 14;
        int chosen = side[other].export_source[export_index];
        if (chosen >= NODES) return -1;
        source_side = s;
        return chosen;
    }

    void reset_links(int node_base = 12, int mesh_delay = CELL_BITS + 5) {
        for (int s = 0; s < 2; ++s) {
            for (int k = 0; k < NODES; ++k) {
                node[s][k].set_delay(node_base + (k * 7 + s * 3) % 3);
                node[s][k].state = Link::State::normal;
                node[s][k].reset_tap();
            }
            for (int t = 0; t < EXPORTS; ++t) {
                mesh[s][t].set_delay(mesh_delay);
                mesh[s][t].state = Link::State::normal;
                mesh[s][t].reset_tap();
            }
        }
    }

    // The link into receive lane `lane` of side s, which holds that lane's DELAYF.
    Link& receive_link(int s, int lane) {
        if (lane < NODES) return node[1 - s][lane];
        return mesh[1 - s][far_receive_lane(lane) - NODES];
    }

    // DELAYF: LOADN low holds tap 0, a rising edge of MOVE takes DIRECTION
    // (low adds a tap, high removes one) and stops at either end.
    void follow_delays(int s) {
        Side& item = side[s];
        Vlanes* dut = item.dut;
        for (int lane = 0; lane < STREAMS; ++lane) {
            bool load = (dut->delay_load >> lane) & 1;
            bool move = (dut->delay_move >> lane) & 1;
            bool down = (dut->delay_direction >> lane) & 1;
            bool rising = move && !item.delay_move_level[lane];
            Link& link = receive_link(s, lane);
            if (load) {
                if (!item.delay_load_level[lane]) ++item.delay_loads[lane];
                item.delay_up[lane] = 0;
                item.delay_down[lane] = 0;
                if (link.tap != 0) link.place(link.eye, 0);
            } else if (rising) {
                ++(down ? item.delay_down : item.delay_up)[lane];
                int tap = down ? std::max(link.tap - 1, 0) : std::min(link.tap + 1, LAST_TAP);
                if (verbose)
                    std::printf("  side %d lane %d tap %d at cycle %ld\n", s, lane, tap, cycle);
                link.place(link.eye, tap);
            }
            item.delay_load_level[lane] = load;
            item.delay_move_level[lane] = move;
        }
    }

    void clear_delay_counts(int s) {
        for (int lane = 0; lane < STREAMS; ++lane) {
            side[s].delay_loads[lane] = 0;
            side[s].delay_up[lane] = 0;
            side[s].delay_down[lane] = 0;
        }
    }

    void on_strobe(Side& item) {
        Vlanes* dut = item.dut;
        long sample = (cycle + item.phase_offset) / 6;
        for (int stream = 0; stream < STREAMS; ++stream) {
            Tracker& track = item.track[stream];
            bool data = (dut->stream_data >> stream) & 1;
            bool loss = (dut->stream_loss >> stream) & 1;
            uint32_t word = get_bits(dut->stream_word, 24 * stream, 24);
            if (loss) {
                ++track.losses;
                track.locked = false;
                track.candidate_count = 0;
            }
            int source_side = 0;
            int source = source_of(item.index, stream, source_side);
            if (!data) {
                ++track.invalid;
                continue;
            }
            if (item.noise_check[stream]) {
                int i = signed12(word >> 12), q = signed12(word);
                if (i < -4 || i > 4 || q != -3) ++track.illegal;
            }
            if (source < 0) {
                ++track.errors;
                continue;
            }
            if (track.locked) {
                if (word_at(source_side, source, sample - track.latency) == word) {
                    ++track.good;
                } else {
                    ++track.errors;
                    if (verbose)
                        std::printf("  side %d stream %d mismatch at sample %ld: %06x\n", item.index,
                                    stream, sample, word);
                }
                continue;
            }
            int found = -1;
            for (int latency = 0; latency < 12 && found < 0; ++latency)
                if (word_at(source_side, source, sample - latency) == word) found = latency;
            if (found < 0) {
                ++track.errors;
                track.candidate_count = 0;
            } else if (found == track.candidate && ++track.candidate_count >= 3) {
                track.locked = true;
                track.latency = found;
                ++track.good;
            } else if (found != track.candidate) {
                track.candidate = found;
                track.candidate_count = 1;
            }
        }
    }

    void step() {
        // outputs of this cycle
        for (auto& item : side) {
            if (!item.reset && (cycle + item.phase_offset) % 6 == 0) on_strobe(item);
        }

        // inputs of this cycle
        bool receiver_strobe = cycle % 6 == RECEIVER_STROBE_CYCLE;
        long sample = cycle / 6;
        for (int s = 0; s < 2; ++s) {
            Side& item = side[s];
            Vlanes* dut = item.dut;
            int other = 1 - s;
            for (int k = 0; k < NODES; ++k)
                set_bits(dut->rx_bits, 4 * k, 4, node[other][k].pop());
            for (int t = 0; t < EXPORTS; ++t)
                set_bits(dut->rx_bits, 4 * far_receive_lane(NODES + t), 4, mesh[other][t].pop());
            dut->phase = (cycle + item.phase_offset) % 6;
            dut->strobe = dut->phase == 0;
            dut->receiver_strobe = receiver_strobe;
            if (receiver_strobe)
                for (int k = 0; k < NODES; ++k) set_bits(dut->receiver_word, 24 * k, 24, word_at(s, k, sample));
            dut->reset = item.reset;
            dut->bus_valid = item.bus_valid;
            dut->bus_write = item.bus_write;
            dut->bus_address = item.bus_address;
            dut->bus_write_data = item.bus_data;
        }

        for (auto& item : side) {
            item.dut->clk_core = 0;
            item.dut->eval();
        }
        for (auto& item : side) {
            item.dut->clk_core = 1;
            item.dut->eval();
            item.latches += item.dut->latency_latch;
        }
        for (int s = 0; s < 2; ++s) follow_delays(s);

        // transmit groups of the next cycle
        for (int s = 0; s < 2; ++s) {
            Vlanes* dut = side[s].dut;
            for (int k = 0; k < NODES; ++k) {
                if (converter[s][k]) {
                    int group = int((cycle + 4) % 6);
                    uint32_t word = word_at(s, k, (cycle - group - 1) / 6);
                    node[s][k].push((word >> (20 - 4 * group)) & 0xF);
                } else {
                    node[s][k].push(get_bits(dut->tx_bits, 4 * k, 4));
                }
            }
            for (int t = 0; t < EXPORTS; ++t) mesh[s][t].push(get_bits(dut->tx_bits, 4 * (NODES + t), 4));
            side[s].bus_valid = false;
        }
        ++cycle;
    }

    void run(long cycles) {
        for (long index = 0; index < cycles; ++index) step();
    }

    void write(int s, uint32_t address, uint32_t data) {
        side[s].bus_valid = true;
        side[s].bus_write = true;
        side[s].bus_address = address;
        side[s].bus_data = data;
        if (address >= 0x01C0 && address < 0x01C8) side[s].export_source[address - 0x01C0] = data & 31;
        step();
    }

    uint32_t read(int s, uint32_t address) {
        side[s].bus_valid = true;
        side[s].bus_write = false;
        side[s].bus_address = address;
        step();
        uint32_t value = side[s].dut->bus_read_data;
        return value;
    }

    // Both sides powered up and held in reset, then released; outputs enabled a little later.
    void start(int node_base = 12, int mesh_delay = CELL_BITS + 5, int phase_x = 0, int phase_y = 3) {
        power_up();
        reset_links(node_base, mesh_delay);
        side[0].phase_offset = phase_x;
        side[1].phase_offset = phase_y;
        for (int s = 0; s < 2; ++s) {
            Side& item = side[s];
            item.reset = true;
            clear_delay_counts(s);
            for (int lane = 0; lane < STREAMS; ++lane) item.delay_load_level[lane] = item.delay_move_level[lane] = false;
            for (auto& track : item.track) track = Tracker{};
            for (auto& flag : item.noise_check) flag = false;
            for (int e = 0; e < EXPORTS; ++e) item.export_source[e] = NO_SOURCE;
        }
        run(20);
        for (auto& item : side) item.reset = false;
        configure_exports();
    }

    void configure_exports() {
        // side 0 mesh A exports nodes 0..3, side 1 mesh B exports nodes 4..7
        for (int e = 0; e < 4; ++e) write(0, 0x01C0 + e, e);
        for (int e = 0; e < 4; ++e) write(1, 0x01C4 + e, 4 + e);
    }

    void enable(int s) { write(s, 0x0100, 3); }

    // Outputs are enabled once the lanes have trained, as after a core reset.
    void enable_both() {
        run(6 * 200);
        enable(0);
        enable(1);
    }

    bool all_aligned() {
        for (int s = 0; s < 2; ++s)
            for (int lane = 0; lane < STREAMS; ++lane)
                if ((read(s, 0x0180 + lane) & 1) == 0) return false;
        return true;
    }

    void clear_counts() {
        for (auto& item : side)
            for (auto& track : item.track) track.clear_counts();
    }

    bool steady(int s, int stream, long strobes, std::string& why) {
        const Tracker& track = side[s].track[stream];
        char text[200];
        std::snprintf(text, sizeof text, "side %d stream %d: locked %d good %ld errors %ld invalid %ld losses %ld",
                      s, stream, track.locked, track.good, track.errors, track.invalid, track.losses);
        why = text;
        return track.locked && track.errors == 0 && track.invalid == 0 && track.losses == 0 &&
               track.good >= strobes - 1;
    }

    // Every connected stream carries the right words for `samples` samples.
    bool all_steady(long samples, const std::vector<std::pair<int, int>>& skip = {}) {
        clear_counts();
        run(6 * samples);
        bool result = true;
        for (int s = 0; s < 2; ++s)
            for (int stream = 0; stream < STREAMS; ++stream) {
                bool skipped = false;
                for (auto& pair : skip) skipped |= pair.first == s && pair.second == stream;
                int source_side = 0;
                if (skipped || source_of(s, stream, source_side) < 0) continue;
                std::string why;
                if (!steady(s, stream, samples, why)) {
                    std::printf("  not steady: %s\n", why.c_str());
                    result = false;
                }
            }
        if (!result && verbose) dump();
        return result;
    }

    uint32_t status(int s, int lane) { return read(s, 0x0180 + lane); }

    void dump() {
        for (int s = 0; s < 2; ++s) {
            std::printf("  side %d status/losses:", s);
            for (int lane = 0; lane < STREAMS; ++lane)
                std::printf(" %04x/%u", read(s, 0x0180 + lane), read(s, 0x01A0 + lane));
            std::printf("\n");
        }
    }
    uint32_t losses(int s, int lane) { return read(s, 0x01A0 + lane); }
    uint32_t flags(int s, int lane) { return read(s, 0x0200 + lane); }

    void set_modes(DataMode mode_0, DataMode mode_1) {
        for (int k = 0; k < NODES; ++k) {
            side[0].mode[k] = mode_0;
            side[1].mode[k] = mode_1;
        }
    }

    long sample_of(int s) const { return (cycle + side[s].phase_offset) / 6; }
};

// Cases. `broken` replaces one input with a bad one, so that the case must fail.

void case_bring_up(Bench& bench, bool broken) {
    // both together
    bench.start();
    bench.enable_both();
    bench.run(18000);
    bench.check(bench.all_steady(1500), "bring_up: both ends together, every stream bit-exact");

    // side 0 first, side 1 held in reset
    for (int order = 0; order < 2; ++order) {
        int first = order, second = 1 - order;
        bench.start();
        bench.side[second].reset = true;
        bench.enable(first);
        bench.run(30000);
        bench.side[second].reset = false;
        if (second == 1)
            for (int e = 0; e < 4; ++e) bench.write(1, 0x01C4 + e, 4 + e);
        else
            for (int e = 0; e < 4; ++e) bench.write(0, 0x01C0 + e, e);
        bench.run(3000);
        bench.enable(second);
        if (broken && order == 1) bench.node[0][6].state = Link::State::inverted;
        bench.run(18000);
        bench.check(bench.all_steady(1500),
                    std::string("bring_up: side ") + char('0' + first) + " first, every stream bit-exact");
    }
}

void case_one_direction(Bench& bench, bool broken) {
    bench.start();
    for (int k = 0; k < NODES; ++k) {
        bench.side[0].mode[k] = DataMode::quiet;
        bench.side[1].mode[k] = DataMode::quiet;
    }
    bench.enable_both();
    bench.run(18000);

    // side 1 to side 0 broken on node 2 and on the import fed by side 1 export 4;
    // side 0 keeps sending node 2 and export 0 with flags
    bench.node[1][2].state = Link::State::stuck_low;
    bench.mesh[1][4].state = Link::State::toggling;
    bench.run(6 * 300);
    bench.clear_counts();
    if (broken) bench.node[0][2].state = Link::State::inverted;
    bench.run(6 * 6000);
    if (broken) bench.node[0][2].state = Link::State::normal;
    std::string why;
    bool node_kept = bench.steady(1, 2, 6000, why);
    std::printf("  %s\n", why.c_str());
    bool export_kept = bench.steady(1, 14, 6000, why);
    std::printf("  %s\n", why.c_str());
    uint32_t node_status = bench.status(0, 2);
    uint32_t import_status = bench.status(0, 10);
    bench.check((node_status & 1) == 0 && (import_status & 1) == 0, "one_direction: our receivers lost");
    bench.check(node_kept, "one_direction: node 2 data to the far end bit-exact while our receiver is lost");
    bench.check(export_kept, "one_direction: export 0 data to the far end bit-exact while import 10 is lost");

    bench.node[1][2].state = Link::State::normal;
    bench.mesh[1][4].state = Link::State::normal;
    bench.run(18000);
    bench.check(bench.all_steady(1000), "one_direction: relock, every stream bit-exact");
}

void case_shorter_cable(Bench& bench, bool broken) {
    bench.start();
    for (int k = 0; k < NODES; ++k) {
        bench.side[0].mode[k] = DataMode::quiet;
        bench.side[1].mode[k] = DataMode::quiet;
    }
    bench.enable_both();
    bench.run(18000);
    // side 1 export 4 forwards its node 4 (fed by side 0 node 4) to side 0 receive lane 10
    bench.check(bench.all_steady(500), "shorter_cable: steady before");
    // The cable into side 1 node 4 is unplugged for 2,500 words and a shorter
    // one put in. The stuck words are forwarded before side 1 declares its
    // loss, so side 0 import 10 loses too and retrains on the export.
    if (!broken) {
        bench.node[0][4].state = Link::State::stuck_low;
        bench.run(6 * 100);
        bench.clear_counts();
        bench.run(6 * 2400);
        uint32_t during = bench.status(0, 10);
        const Tracker& track = bench.side[0].track[10];
        std::printf("  import 10 status at the end of the gap %04x, data words %ld\n", during,
                    track.good + track.errors);
        bench.check((during & 0xD) == 0x9 && track.good + track.errors == 0,
                    "shorter_cable: import 10 aligned on MUTE and carries no data while the source is lost");
    }
    uint32_t loss_before = bench.losses(0, 10);
    bench.node[0][4].shorten(4);
    bench.node[0][4].state = Link::State::normal;
    bench.run(20000);
    uint32_t loss_after = bench.losses(0, 10);
    bench.check(loss_after > loss_before, "shorter_cable: import 10 realigned on the export READY run");
    bench.check(bench.all_steady(1000), "shorter_cable: every stream bit-exact at the new phase");
}

void case_search_to_mute(Bench& bench, bool broken) {
    bench.start();
    bench.enable_both();
    bench.run(18000);
    // side 0 stops its outputs and loses node 3, so it sends SEARCH to side 1
    // node 3, which side 1 forwards on export 5 to side 0 receive lane 11
    bench.write(1, 0x01C5, 3);
    bench.run(6 * 100);
    if (!broken) bench.write(0, 0x0100, 2);
    bench.node[1][3].state = Link::State::stuck_low;
    bench.run(6 * 400);
    uint32_t source = bench.status(1, 3);
    uint32_t import = bench.status(0, 11);
    std::printf("  side 1 node 3 status %04x, side 0 lane 11 status %04x\n", source, import);
    bench.check((source & 0x5) == 0x5, "search_to_mute: far node 3 receives SEARCH");
    bench.clear_counts();
    bench.run(6 * 200);
    const Tracker& track = bench.side[0].track[11];
    bench.check((import & 0xD) == 0x9 && track.invalid >= 199 && track.good == 0,
                "search_to_mute: export carries MUTE, no training and no data");
}

void case_loss(Bench& bench, bool broken) {
    bench.start();
    bench.enable_both();
    bench.run(18000);

    // random lines on five node lanes into side 0
    const int random_lanes[] = {0, 1, 5, 6, 8};
    for (int k : random_lanes) {
        bench.node[1][k].random.seed(1000 + k);
        bench.node[1][k].state = broken ? Link::State::normal : Link::State::toggling;
    }
    // stuck high into side 0 node 9
    bench.node[1][9].state = broken ? Link::State::normal : Link::State::stuck_high;
    bench.clear_counts();
    long detected[NODES];
    for (int k = 0; k < NODES; ++k) detected[k] = -1;
    for (long word = 0; word < 1200; ++word) {
        bench.run(6);
        for (int k = 0; k < NODES; ++k)
            if (detected[k] < 0 && bench.side[0].track[k].losses > 0) detected[k] = word + 1;
    }
    bool random_ok = true;
    for (int k : random_lanes) {
        std::printf("  random line on node %d muted after %ld words\n", k, detected[k]);
        random_ok &= detected[k] > 0 && detected[k] <= 1000;
    }
    std::printf("  stuck line on node 9 muted after %ld words\n", detected[9]);
    bench.check(random_ok, "loss: random-toggling lines muted within 1,000 words (50 us)");
    bench.check(detected[9] > 0 && detected[9] <= 70, "loss: stuck line muted within 70 words");

    for (int k : random_lanes) bench.node[1][k].state = Link::State::normal;
    bench.node[1][9].state = Link::State::normal;
    bench.run(18000);
    bench.check(bench.all_steady(1000), "loss: relock unaided, every stream bit-exact");
}

void case_full_scale(Bench& bench, bool broken) {
    bench.start();
    for (int k = 0; k < NODES; ++k) {
        bench.side[0].mode[k] = DataMode::full_scale;
        bench.side[1].mode[k] = DataMode::full_scale;
    }
    bench.enable_both();
    bench.run(18000);
    if (broken) bench.side[1].mode[7] = DataMode::reserved;
    bool steady = bench.all_steady(40000);
    uint32_t total = 0;
    for (int s = 0; s < 2; ++s)
        for (int lane = 0; lane < STREAMS; ++lane) total += bench.losses(s, lane);
    std::printf("  losses after bring-up %u\n", total);
    bench.check(steady, "full_scale: +-2031 data bit-exact for 40,000 samples on every stream");
}

void case_latency(Bench& bench, bool broken) {
    struct Setting {
        int node_base, mesh_delay, phase_x;
    };
    std::vector<Setting> settings;
    for (int node_base : {11, 13})
        for (int mesh_delay : {CELL_BITS + 3, CELL_BITS + 6})
            for (int phase_x : {0, 2, 4, 5}) settings.push_back({node_base, mesh_delay, phase_x});
    if (broken) settings = {{12, CELL_BITS + 30, 1}};
    int matched = 0;
    int ones = 0, twos = 0, conflicts = 0;
    for (auto& setting : settings) {
        bench.start(setting.node_base, setting.mesh_delay, setting.phase_x, 0);
        bench.enable_both();
        bench.run(18000);
        bench.all_steady(200);
        // every import with data must agree, or the measurement is invalid
        const Tracker& local = bench.side[0].track[0];
        int expected = -1;
        bool agree = local.locked;
        for (int lane = 10; lane < 14; ++lane) {
            const Tracker& import = bench.side[0].track[lane];
            int offset = import.latency - local.latency;
            agree &= import.locked && (expected < 0 || offset == expected);
            if (expected < 0) expected = offset;
        }
        int measured = bench.side[0].dut->latency_measured;
        bool valid = bench.side[0].dut->latency_measured_valid;
        std::printf("  node %d mesh %d phase %d: expected %d agree %d, measured %d valid %d\n",
                    setting.node_base, setting.mesh_delay, setting.phase_x, expected, agree, measured, valid);
        if (agree ? valid && measured == expected : !valid) ++matched;
        if (agree) {
            ones += expected == 1;
            twos += expected == 2;
        } else {
            ++conflicts;
        }
    }
    bench.check(matched == int(settings.size()), "latency: measured H equals the sample offset of the imports");
    if (!broken) bench.check(ones > 0 && twos > 0, "latency: settings cover H = 1 and H = 2");
}

void case_request_bring_up(Bench& bench, bool broken) {
    // Both directions of node 2 fail and come back together on shorter cables
    // while the outputs are on, so both ends send flagged data and must find each other through
    // the requests alone.
    bench.start();
    bench.enable_both();
    bench.run(18000);
    bench.node[0][2].state = Link::State::stuck_low;
    bench.node[1][2].state = Link::State::stuck_low;
    bench.run(6 * 200);
    bench.node[0][2].shorten(5);
    bench.node[1][2].shorten(7);
    if (!broken) bench.node[0][2].state = Link::State::normal;
    bench.node[1][2].state = Link::State::normal;
    long waited = 0;
    while (!bench.all_aligned() && waited < 1200000) {
        bench.run(6000);
        waited += 6000;
    }
    std::printf("  node 2 aligned at both ends %ld cycles after the links returned\n", waited);
    bench.run(18000);
    bench.check(bench.all_steady(1000), "request_bring_up: both ends unaligned with data, every stream bit-exact");
}


void case_tone_relock(Bench& bench, bool broken) {
    // Our output to node 3 never has I in 0 to 15, so it never carries a flag,
    // and the far end stays aligned and never flags either. Only the search
    // word in every 2,048 can bring our receiver back.
    bench.set_modes(DataMode::tone, DataMode::full_scale);
    bench.start();
    bench.enable_both();
    bench.run(18000);
    bench.check(bench.all_steady(500), "tone_relock: steady before");
    bench.node[1][3].state = Link::State::stuck_low;
    bench.run(6 * 100);
    bench.node[1][3].shorten(5);
    bench.node[1][3].state = broken ? Link::State::inverted : Link::State::normal;
    bench.clear_counts();
    long waited = 0;
    while ((bench.status(0, 3) & 1) == 0 && waited < 6 * 20000) {
        bench.run(600);
        waited += 601;
    }
    const Tracker& far = bench.side[1].track[3];
    long words = waited / 6;
    std::printf("  relocked after %ld words, far end got %ld data words and %ld others, %ld wrong\n", words,
                far.good, far.invalid, far.errors);
    bench.check((bench.status(0, 3) & 1) == 1, "tone_relock: receiver relocked through its search words");
    bench.check(far.errors == 0 && far.losses == 0 && far.invalid >= 1 && far.invalid <= words / 2048 + 2,
                "tone_relock: far end lost one word in 2,048 of our output and nothing else");
    bench.run(18000);
    bench.check(bench.all_steady(1000), "tone_relock: every stream bit-exact after relock");
}

void case_quiet_request(Bench& bench, bool broken) {
    // Both directions of node 2 come back on shorter cables with quiet data (I
    // noise of 1 LSB, Q at -3) at both ends. Such data can look clean at a
    // wrong offset, so the request lock must stay provisional.
    bench.set_modes(DataMode::noise, DataMode::noise);
    bench.start();
    bench.enable_both();
    bench.run(18000);
    bench.node[0][2].state = Link::State::stuck_low;
    bench.node[1][2].state = Link::State::stuck_low;
    bench.run(6 * 200);
    bench.node[0][2].shorten(5);
    bench.node[1][2].shorten(7);
    bench.side[0].noise_check[2] = true;
    bench.side[1].noise_check[2] = true;
    bench.clear_counts();
    if (!broken) bench.node[0][2].state = Link::State::normal;
    bench.node[1][2].state = Link::State::normal;
    long waited = 0;
    bool provisional = false;
    while (waited < 1200000) {
        uint32_t near = bench.status(0, 2), far = bench.status(1, 2);
        provisional |= ((near | far) >> 9) & 1;
        if ((near & far & 1) == 1) break;
        bench.run(600);
        waited += 602;
    }
    long illegal = bench.side[0].track[2].illegal + bench.side[1].track[2].illegal;
    long played = bench.side[0].track[2].good + bench.side[0].track[2].errors + bench.side[1].track[2].good +
                  bench.side[1].track[2].errors;
    std::printf("  aligned at both ends after %ld cycles, provisional lock seen %d, %ld data words, %ld not from "
                "the source\n", waited, provisional, played, illegal);
    bench.check((bench.status(0, 2) & bench.status(1, 2) & 1) == 1, "quiet_request: both ends aligned again");
    bench.check(illegal == 0, "quiet_request: no word from a wrong offset was played");
    // Full random data now shows whether the offsets are right. The noise
    // words repeat too often to fix the testbench's own sample offsets, so
    // those are found again.
    bench.set_modes(DataMode::quiet, DataMode::quiet);
    for (auto& item : bench.side)
        for (auto& track : item.track) track.locked = false;
    bench.side[0].noise_check[2] = false;
    bench.side[1].noise_check[2] = false;
    bench.run(18000);
    bench.check(bench.all_steady(1000), "quiet_request: every stream bit-exact at the right offset");
}

void case_random_other_direction(Bench& bench, bool broken) {
    // Every node input into side 0 turns into random bits, with a new seed each
    // round. The direction from side 0 to side 1 must stay bit-exact, except in
    // the rare event that four random words decode as requests before the
    // first violation (about 0.34% of events, so one in 300 is expected).
    bench.set_modes(DataMode::quiet, DataMode::quiet);
    bench.start();
    bench.enable_both();
    bench.run(18000);
    const int rounds = 30;
    int events = 0, disturbed = 0, unlost = 0;
    for (int round = 0; round < rounds; ++round) {
        bench.clear_counts();
        for (int k = 0; k < NODES; ++k) {
            bench.node[1][k].random.seed(7919 * round + 31 * k + 5);
            bench.node[1][k].state = Link::State::toggling;
        }
        if (broken && round == 0) bench.node[0][4].state = Link::State::inverted;
        bench.run(6 * 1000);
        for (int k = 0; k < NODES; ++k) unlost += bench.side[0].track[k].losses == 0;
        for (int k = 0; k < NODES; ++k) bench.node[1][k].state = Link::State::normal;
        bench.run(6 * 3000);
        if (broken && round == 0) bench.node[0][4].state = Link::State::normal;
        for (int k = 0; k < NODES; ++k) {
            const Tracker& healthy = bench.side[1].track[k];
            ++events;
            if (healthy.errors || healthy.invalid || healthy.losses || !healthy.locked) {
                ++disturbed;
                std::printf("  round %d node %d: healthy direction %ld wrong, %ld not data, %ld mutes\n", round, k,
                            healthy.errors, healthy.invalid, healthy.losses);
            }
        }
    }
    std::printf("  %d events, %d random lines not lost within 1,000 words, healthy direction disturbed in %d\n",
                events, unlost, disturbed);
    bench.check(unlost == 0, "random_other_direction: every random line lost within 1,000 words");
    bench.check(disturbed * 50 <= events, "random_other_direction: healthy direction bit-exact in 98% of events");
    bench.check(bench.all_steady(1000), "random_other_direction: every stream bit-exact after the last round");
}

void case_equal_phase_reroute(Bench& bench, bool broken) {
    // Side 1 export 4 carries node 4 to side 0 import lane 10. Node 7 reaches
    // side 1 in the same cycle, so the export's READY run after the re-route
    // comes at the offset side 0 already holds.
    bench.set_modes(DataMode::quiet, DataMode::quiet);
    bench.start();
    bench.enable_both();
    bench.run(18000);
    bench.check(bench.all_steady(500), "equal_phase_reroute: steady before");
    uint32_t loss_before = bench.losses(0, 10);
    bench.clear_counts();
    // Node 3 ends its words a cycle earlier, which the broken input uses.
    bench.write(1, 0x01C4, broken ? 3 : 7);
    bool kept = true;
    for (int word = 0; word < 200; ++word) {
        kept &= (bench.status(0, 10) & 1) == 1;
        bench.run(5);
    }
    long mutes = bench.side[0].track[10].losses;
    uint32_t loss_after = bench.losses(0, 10);
    std::printf("  import 10: %ld mutes, loss count %u before and %u after\n", mutes, loss_before, loss_after);
    bench.check(kept && loss_after == loss_before, "equal_phase_reroute: import 10 stays aligned");
    bench.check(mutes == 1, "equal_phase_reroute: import 10 stream muted once");
    bench.check(bench.all_steady(1000), "equal_phase_reroute: import 10 carries node 7 bit-exact");
}

void case_latency_mask(Bench& bench, bool broken) {
    // A setting where the imports of side 0 need different H, so the
    // measurement is invalid until the odd ones are masked.
    bench.set_modes(DataMode::quiet, DataMode::quiet);
    bench.start(11, CELL_BITS + 3, 4, 0);
    long latches_before = bench.side[0].latches;
    bench.enable_both();
    long latches_enable = bench.side[0].latches - latches_before;
    bench.run(18000);
    bench.all_steady(200);
    int offset[4];
    const Tracker& local = bench.side[0].track[0];
    for (int lane = 10; lane < 14; ++lane) offset[lane - 10] = bench.side[0].track[lane].latency - local.latency;
    uint32_t mask = 0;
    for (int index = 0; index < 4; ++index) mask |= uint32_t(offset[index] == offset[0]) << index;
    std::printf("  import offsets %d %d %d %d, mask 0x%02x\n", offset[0], offset[1], offset[2], offset[3], mask);
    bool invalid_before = !bench.side[0].dut->latency_measured_valid;
    bench.check(invalid_before && mask != 0xF, "latency_mask: imports disagree with every import taking part");
    bench.write(0, 0x01F0, broken ? 0xFF : mask);
    bench.run(60);
    bool valid = bench.side[0].dut->latency_measured_valid;
    int measured = bench.side[0].dut->latency_measured;
    uint32_t readback = bench.read(0, 0x01F0);
    std::printf("  masked: measured %d valid %d, register 0x%02x\n", measured, valid, readback);
    bench.check(valid && measured == offset[0] && readback == (broken ? 0xFF : mask),
                "latency_mask: masked imports agree and give the measured H");
    bench.write(0, 0x01F0, 0);
    bench.run(60);
    bench.check(!bench.side[0].dut->latency_measured_valid, "latency_mask: no import taking part, no measurement");

    // one latch pulse per rising edge of the outputs-enabled bit
    long base = bench.side[0].latches;
    bench.write(0, 0x0100, 3);
    bench.run(10);
    long again = bench.side[0].latches - base;
    bench.write(0, 0x0100, 2);
    bench.run(10);
    bench.write(0, 0x0100, broken ? 2 : 3);
    bench.run(10);
    long total = bench.side[0].latches - base;
    std::printf("  latch pulses: %ld at enable, %ld when written again, %ld after disable and enable\n",
                latches_enable, again, total);
    bench.check(latches_enable == 1 && again == 0 && total == 1, "latency_mask: one latch pulse per enable");
}

void case_clip_2047(Bench& bench, bool broken) {
    // The converter on side 1 node 6 clips at +2047. Every I of 2032 and above
    // is taken as a flag and shows in FLAG_COUNT[6] of side 0.
    bench.set_modes(DataMode::quiet, DataMode::full_scale);
    bench.start();
    bench.enable_both();
    bench.run(18000);
    bench.all_steady(200);
    bench.side[1].mode[6] = broken ? DataMode::full_scale : DataMode::clip;
    bench.converter[1][6] = true;
    bench.run(60);
    for (int lane = 0; lane < STREAMS; ++lane) bench.write(0, 0x0200 + lane, 0);
    long first = bench.sample_of(0) - bench.side[0].track[6].latency;
    for (int step = 0; step < 10; ++step) {
        bench.run(6 * 300);
        if (bench.verbose) std::printf("  flags %u status %04x\n", bench.flags(0, 6), bench.status(0, 6));
    }
    long last = bench.sample_of(0) - bench.side[0].track[6].latency;
    long expected = 0;
    for (long sample = first; sample < last; ++sample)
        expected += signed12(bench.word_at(1, 6, sample) >> 12) >= 2032;
    uint32_t counted = bench.flags(0, 6);
    uint32_t others = 0;
    for (int lane = 0; lane < STREAMS; ++lane)
        if (lane != 6) others += bench.flags(0, lane);
    std::printf("  FLAG_COUNT[6] %u, clipped words sent about %ld, other lanes %u\n", counted, expected, others);
    bench.check(expected > 0 && std::labs(long(counted) - expected) <= 3 && others == 0,
                "clip_2047: FLAG_COUNT shows the clipping converter and no other lane");
    bench.write(0, 0x0206, 0);
    uint32_t cleared = bench.flags(0, 6);
    bench.write(0, 0x01A6, 0);
    uint32_t loss_cleared = bench.losses(0, 6);
    bench.check(cleared <= 1 && loss_cleared == 0, "clip_2047: a write clears FLAG_COUNT and LOSS_COUNT");
    bench.converter[1][6] = false;
}

void case_delay_steps(Bench& bench, bool broken) {
    // Writes to LANE_DELAY of lanes 3, 12 and 3 again, back to back, then
    // single writes up and down. Every write moves the DELAYF from its
    // present tap to the new one without a load. A core reset keeps every
    // tap, and only a DELAYF that it caught in a move is loaded and stepped
    // up to its setting again.
    bench.start();
    bench.run(400);
    Side& item = bench.side[0];
    auto untouched = [&](std::initializer_list<int> written) {
        bool result = true;
        for (int lane = 0; lane < STREAMS; ++lane) {
            bool listed = false;
            for (int other : written) listed |= lane == other;
            if (!listed)
                result &= item.delay_loads[lane] == 0 && item.delay_up[lane] == 0 && item.delay_down[lane] == 0 &&
                          bench.receive_link(0, lane).tap == 0;
        }
        return result;
    };
    auto report = [&](int lane) {
        std::printf("  lane %d: %ld loads, %ld taps up and %ld down, at tap %d\n", lane, item.delay_loads[lane],
                    item.delay_up[lane], item.delay_down[lane], bench.receive_link(0, lane).tap);
    };
    auto moved = [&](int lane, long up, long down, int tap) {
        return item.delay_loads[lane] == 0 && item.delay_up[lane] == up && item.delay_down[lane] == down &&
               bench.receive_link(0, lane).tap == tap;
    };

    // The stepper may start lane 3 towards 5 before the second write to it,
    // so only its net movement is fixed.
    bench.clear_delay_counts(0);
    bench.write(0, 0x0223, 5);
    bench.write(0, 0x022C, 9);
    bench.write(0, 0x0223, broken ? 3 : 2);
    bench.run(2000);
    report(3);
    report(12);
    bool lane_3 = item.delay_loads[3] == 0 && item.delay_up[3] - item.delay_down[3] == 2 && item.delay_up[3] <= 5 &&
                  bench.receive_link(0, 3).tap == 2;
    bench.check(lane_3 && moved(12, 9, 0, 9) && untouched({3, 12}),
                "delay_steps: back-to-back writes step each DELAYF to its last setting without a load");
    bool readback = bench.read(0, 0x0223) == 2 && bench.read(0, 0x022C) == 9 && bench.read(0, 0x0220) == 0;
    bench.check(readback, "delay_steps: LANE_DELAY reads back");

    // single writes, then two lanes in opposite directions
    bool exact = true;
    bench.clear_delay_counts(0);
    bench.write(0, 0x0223, 27);
    bench.run(2000);
    report(3);
    exact &= moved(3, 25, 0, 27);
    bench.clear_delay_counts(0);
    bench.write(0, 0x0223, 11);
    bench.run(2000);
    report(3);
    exact &= moved(3, 0, 16, 11);
    bench.clear_delay_counts(0);
    bench.write(0, 0x022C, 9);
    bench.run(2000);
    report(12);
    exact &= moved(12, 0, 0, 9);
    bench.clear_delay_counts(0);
    bench.write(0, 0x0223, 20);
    bench.write(0, 0x022C, 1);
    bench.run(2000);
    report(3);
    report(12);
    exact &= moved(3, 9, 0, 20) && moved(12, 0, 8, 1) && untouched({3, 12});
    bench.check(exact, "delay_steps: a write moves the DELAYF by the difference in its direction, without a load");

    // core reset with the stepper idle
    auto settled = [&](int moving) {
        bool result = true;
        for (int lane = 0; lane < STREAMS; ++lane) {
            int expected = lane == 3 ? 20 : lane == 12 ? 1 : 0;
            if (lane != moving)
                result &= item.delay_loads[lane] == 0 && item.delay_up[lane] == 0 && item.delay_down[lane] == 0 &&
                          bench.receive_link(0, lane).tap == expected;
        }
        return result;
    };
    bench.clear_delay_counts(0);
    item.reset = true;
    bench.run(10);
    item.reset = false;
    bench.run(2000);
    report(3);
    report(12);
    bench.check(settled(-1) && bench.read(0, 0x0223) == 20 && bench.read(0, 0x022C) == 1,
                "delay_steps: a core reset with no move in progress keeps every tap and setting, no load or move");

    // A core reset 200 cycles into a move of lane 3 from 20 to 120 (400
    // cycles) catches it near tap 70. Lane 3 is loaded and stepped up from
    // tap 0, and no other lane is touched.
    bench.clear_delay_counts(0);
    bench.write(0, 0x0223, 120);
    bench.run(200);
    int caught = bench.receive_link(0, 3).tap;
    long loads_before = item.delay_loads[3];
    item.reset = true;
    bench.run(10);
    item.reset = false;
    bench.run(2000);
    std::printf("  lane 3 at tap %d when the reset came\n", caught);
    report(3);
    report(12);
    bool reloaded = caught > 20 && caught < 120 && loads_before == 0 && item.delay_loads[3] >= 1 &&
                    item.delay_up[3] == 120 && item.delay_down[3] == 0 && bench.receive_link(0, 3).tap == 120;
    bench.check(reloaded && settled(3) && bench.read(0, 0x0223) == 120 && bench.read(0, 0x022C) == 1,
                "delay_steps: a core reset in a move reloads that lane alone and steps it up to its setting");
}

void case_delay_walk(Bench& bench, bool broken) {
    // Node lane 4 and import 12 of side 0 have the far end's bit edges half a
    // bit from the sampling edge, so every tap from 46 to 121 takes the same
    // bit. LANE_DELAY goes to 50 before the lanes train, as at installation,
    // and then walks one tap at a time up to 60 and back while data flows.
    // Full-scale data makes a bit slip show up as a violation and a loss. The
    // broken input puts a bit edge at tap 56, inside the walk.
    const int lanes[] = {4, 12};
    const int first = 50, last = 60;
    bench.set_modes(DataMode::full_scale, DataMode::full_scale);
    bench.start();
    for (int lane : lanes) {
        Link& link = bench.receive_link(0, lane);
        if (broken) link.place(56.0, link.tap);
        bench.write(0, 0x0220 + lane, first);
    }
    bench.enable_both();
    bench.run(18000);
    bench.check(bench.all_steady(500), "delay_walk: steady at tap 50");

    for (int lane : lanes) bench.write(0, 0x01A0 + lane, 0);
    bench.clear_counts();
    bench.clear_delay_counts(0);
    long begin = bench.cycle;
    bool followed = true;
    auto walk_to = [&](int value) {
        for (int lane : lanes) bench.write(0, 0x0220 + lane, value);
        bench.run(6 * 200 - 2);
        for (int lane : lanes) followed &= bench.receive_link(0, lane).tap == value;
    };
    for (int value = first + 1; value <= last; ++value) walk_to(value);
    for (int value = last - 1; value >= first; --value) walk_to(value);
    walk_to(55);
    long strobes = (bench.cycle - begin) / 6;

    bool kept = true;
    for (int lane : lanes) {
        const Side& item = bench.side[0];
        uint32_t count = bench.losses(0, lane);
        std::string why;
        bool exact = bench.steady(0, lane, strobes - 1, why);
        std::printf("  lane %d: LOSS_COUNT %u, %ld loads, %ld taps up and %ld down, at tap %d; %s\n", lane, count,
                    item.delay_loads[lane], item.delay_up[lane], item.delay_down[lane],
                    bench.receive_link(0, lane).tap, why.c_str());
        kept &= count == 0 && exact;
        followed &= item.delay_loads[lane] == 0 && item.delay_up[lane] == last - first + 5 &&
                    item.delay_down[lane] == last - first;
    }
    bench.check(followed, "delay_walk: each DELAYF follows LANE_DELAY a tap at a time without a load");
    bench.check(kept, "delay_walk: no loss, and both streams bit-exact and never muted during the walk");
    bench.check(bench.all_steady(1000), "delay_walk: every stream bit-exact at tap 55");
}

void case_delay_reset(Bench& bench, bool broken) {
    // Node lane 4 and import 12 of side 0 sample at tap 50 with the far end's
    // bit edge at tap 42, as in delay_walk, and side 0 takes a core reset in
    // mid-traffic. A DELAYF swept up from tap 0 after the relock would cross
    // that edge and lose the lane again. The broken input does exactly that
    // in the cells: both drop to tap 0 during the reset and are stepped back
    // to 50 one tap every fourth cycle once the lanes have relocked.
    const int lanes[] = {4, 12};
    const int setting = 50;
    bench.set_modes(DataMode::full_scale, DataMode::full_scale);
    bench.start();
    for (int lane : lanes) bench.write(0, 0x0220 + lane, setting);
    bench.enable_both();
    bench.run(18000);
    bool placed = true;
    for (int lane : lanes) placed &= bench.receive_link(0, lane).tap == setting;
    bench.check(placed && bench.all_steady(500), "delay_reset: steady at tap 50");

    Side& item = bench.side[0];
    bench.clear_delay_counts(0);
    bench.clear_counts();
    item.reset = true;
    if (broken)
        for (int lane : lanes) bench.receive_link(0, lane).place(bench.receive_link(0, lane).eye, 0);
    bench.run(60);
    item.reset = false;
    bench.run(6 * 1000);
    if (broken)
        for (int tap = 1; tap <= setting; ++tap) {
            for (int lane : lanes) bench.receive_link(0, lane).place(bench.receive_link(0, lane).eye, tap);
            bench.run(4);
        }
    bench.run(6 * 2000);

    bool kept = true;
    for (int lane : lanes) {
        uint32_t status = bench.status(0, lane);
        uint32_t count = bench.losses(0, lane);
        const Tracker& track = item.track[lane];
        std::printf("  lane %d: status %04x, LOSS_COUNT %u, %ld loads, %ld taps up and %ld down, at tap %d; "
                    "%ld data words, %ld wrong, %ld mutes\n", lane, status, count, item.delay_loads[lane],
                    item.delay_up[lane], item.delay_down[lane], bench.receive_link(0, lane).tap, track.good,
                    track.errors, track.losses);
        kept &= (status & 1) == 1 && count == 0 && track.errors == 0;
    }
    bool still = true;
    for (int lane = 0; lane < STREAMS; ++lane) {
        int expected = lane == 4 || lane == 12 ? setting : 0;
        still &= item.delay_loads[lane] == 0 && item.delay_up[lane] == 0 && item.delay_down[lane] == 0 &&
                 bench.receive_link(0, lane).tap == expected;
    }
    bench.check(still && bench.read(0, 0x0224) == setting && bench.read(0, 0x022C) == setting,
                "delay_reset: no DELAYF loaded or moved by the reset, LANE_DELAY kept");
    bench.check(kept, "delay_reset: both lanes relocked with LOSS_COUNT 0 and no wrong data word");
    bench.check(bench.all_steady(1000), "delay_reset: every stream bit-exact after the reset");
}

void case_two_tone_relock(Bench& bench, bool broken) {
    // Both directions of node 3 come back on shorter cables while both ends
    // send a tone, so neither end ever flags a word. Single search words at an
    // unaligned receiver do not count as requests, and only the training run
    // of eight that follows 8,192 unaligned words lets the two ends meet.
    bench.set_modes(DataMode::tone, DataMode::tone);
    bench.start();
    bench.enable_both();
    bench.run(18000);
    bench.check(bench.all_steady(500), "two_tone_relock: steady before");
    bench.node[0][3].state = Link::State::stuck_low;
    bench.node[1][3].state = Link::State::stuck_low;
    bench.run(6 * 100);
    bench.node[0][3].shorten(5);
    bench.node[1][3].shorten(7);
    bench.node[0][3].state = broken ? Link::State::inverted : Link::State::normal;
    bench.node[1][3].state = Link::State::normal;
    long waited = 0;
    while (((bench.status(0, 3) & bench.status(1, 3)) & 1) == 0 && waited < 6 * 30000) {
        bench.run(600);
        waited += 602;
    }
    std::printf("  node 3 aligned at both ends after %ld words\n", waited / 6);
    bench.check(((bench.status(0, 3) & bench.status(1, 3)) & 1) == 1, "two_tone_relock: both ends relocked");
    bench.run(18000);
    bench.check(bench.all_steady(1000), "two_tone_relock: every stream bit-exact after relock");
}

void case_core_reset(Bench& bench, bool broken) {
    // Side 0 takes a core reset in mid-traffic. Its registers are kept, its
    // lanes send MUTE during the reset at their own word phase, and the links
    // come back without a register write. The far end must see no word that
    // was not sent and no training at a new offset.
    bench.set_modes(DataMode::quiet, DataMode::quiet);
    bench.start();
    bench.enable_both();
    bench.run(18000);
    bench.check(bench.all_steady(500), "core_reset: steady before");
    uint32_t far_losses[STREAMS];
    for (int lane = 0; lane < STREAMS; ++lane) far_losses[lane] = bench.losses(1, lane);
    bench.clear_counts();
    long latches = bench.side[0].latches;

    // A broken input stands for lanes that send zeros during the reset.
    bench.side[0].reset = true;
    if (broken)
        for (auto& link : bench.mesh[0]) link.state = Link::State::stuck_low;
    bench.run(60);
    bench.side[0].reset = false;
    for (auto& link : bench.mesh[0]) link.state = Link::State::normal;
    bool held = bench.read(0, 0x0100) == 3;
    for (int e = 0; e < 4; ++e) held &= bench.read(0, 0x01C0 + e) == uint32_t(e);
    bench.check(held, "core_reset: CORE_CONTROL and EXPORT_SOURCE kept");

    bench.run(6 * 4000);
    long wrong = 0;
    bool kept = true;
    for (int lane = 0; lane < STREAMS; ++lane) {
        wrong += bench.side[1].track[lane].errors;
        kept &= bench.losses(1, lane) == far_losses[lane];
    }
    long pulses = bench.side[0].latches - latches;
    std::printf("  far end: %ld wrong data words, losses %s; %ld latch pulses after the reset\n", wrong,
                kept ? "unchanged" : "counted", pulses);
    bench.check(wrong == 0 && kept, "core_reset: far end saw no stray word and no move");
    bench.check(pulses == 1, "core_reset: H latched once after the reset");
    bench.check(bench.all_steady(1000), "core_reset: every stream bit-exact without a register write");
}

}  // namespace

int main(int argc, char** argv) {
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    std::string only;
    bool broken = false;
    bool verbose = false;
    for (int index = 1; index < argc; ++index) {
        if (!std::strcmp(argv[index], "--case") && index + 1 < argc) only = argv[++index];
        if (!std::strcmp(argv[index], "--broken")) broken = true;
        if (!std::strcmp(argv[index], "--verbose")) verbose = true;
    }

    const std::vector<std::pair<std::string, std::function<void(Bench&, bool)>>> cases = {
        {"bring_up", case_bring_up},         {"one_direction", case_one_direction},
        {"shorter_cable", case_shorter_cable}, {"search_to_mute", case_search_to_mute},
        {"loss", case_loss},                 {"full_scale", case_full_scale},
        {"latency", case_latency},           {"request_bring_up", case_request_bring_up},
        {"tone_relock", case_tone_relock},   {"quiet_request", case_quiet_request},
        {"random_other_direction", case_random_other_direction},
        {"equal_phase_reroute", case_equal_phase_reroute},
        {"latency_mask", case_latency_mask}, {"clip_2047", case_clip_2047},
        {"delay_steps", case_delay_steps},   {"core_reset", case_core_reset},
        {"two_tone_relock", case_two_tone_relock}, {"delay_walk", case_delay_walk},
        {"delay_reset", case_delay_reset},
    };

    Bench bench(context.get());
    bench.verbose = verbose;
    bool known = only.empty();
    for (auto& item : cases) {
        if (!only.empty() && item.first != only) continue;
        known = true;
        std::printf("case %s%s\n", item.first.c_str(), broken ? " (broken input)" : "");
        item.second(bench, broken);
    }
    if (!known) {
        std::printf("unknown case %s\n", only.c_str());
        bench.failed++;
    }
    std::printf("%d passed, %d failed\n", bench.passed, bench.failed);
    return bench.failed ? 1 : 0;
}
