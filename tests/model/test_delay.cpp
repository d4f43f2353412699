// Tap delays and latency matching
#include "bench.h"

namespace {

const reference::GainValue kUnity{65536, 0, 0};

struct DelayTap {
  int slot, receiver, unit, copy, delay;
};

// Unity gain passes each delayed sample through unchanged
void check_delays(bench::Bench& bench, const std::vector<DelayTap>& taps, int latency, uint32_t samples) {
  std::vector<bench::Placed> table;
  bench::SlotGains gains;
  for (const DelayTap& tap : taps) {
    table.push_back({tap.slot, bench::slot(tap.receiver, tap.unit, tap.copy, tap.delay)});
    gains.push_back({tap.slot, kUnity});
  }
  bench.commit(table, 1, 1, gains);
  EXPECT_EQ(bench.model.latency_match(), latency);

  bench.run_to(bench.now() + samples, [&](uint32_t n, const bench::Outputs& out) {
    for (const DelayTap& tap : taps) {
      int stream = bench.unit_stream[tap.unit];
      int extra = stream < bench::kNodeStreams ? latency : 0;
      reference::Complex x = bench.written(stream, static_cast<int64_t>(n) - extra - tap.delay);
      std::string context = check::where("sample ", n, " unit ", tap.unit, " delay ", tap.delay);
      EXPECT_OUTPUT_AT(out[tap.receiver], x, context);
    }
  });
}

}  // namespace

TEST(delay_local_latency_one) {
  bench::Bench bench;
  bench.model.set_latency_match(1);
  check_delays(bench,
               {{bench::slot_number(0, 0), 0, 0, 0, 0},
                {bench::slot_number(0, 1), 1, 0, 0, 1},
                {bench::slot_number(0, 2), 2, 0, 0, 500},
                {bench::slot_number(0, 3), 3, 0, 0, 1000},
                {bench::slot_number(12, 0), 5, 0, 0, 999},
                {bench::slot_number(12, 1), 6, 9, 2, 15}},
               1, 2500);
}

TEST(delay_local_latency_two) {
  bench::Bench bench;
  bench.model.set_latency_match(2);
  check_delays(bench,
               {{bench::slot_number(0, 0), 0, 0, 0, 0},
                {bench::slot_number(0, 1), 1, 0, 0, 1},
                {bench::slot_number(0, 2), 2, 0, 0, 500},
                {bench::slot_number(0, 3), 3, 0, 0, 1000},
                {bench::slot_number(12, 0), 5, 0, 0, 999},
                {bench::slot_number(12, 1), 6, 9, 2, 15}},
               2, 2500);
}

TEST(delay_import_without_latency) {
  bench::Bench bench;
  bench.model.set_latency_match(2);
  check_delays(bench,
               {{bench::slot_number(0, 0), 0, 10, 0, 0},
                {bench::slot_number(0, 1), 1, 10, 0, 1000},
                {bench::slot_number(12, 0), 5, 14, 0, 0},
                {bench::slot_number(12, 1), 6, 14, 1, 1000},
                {bench::slot_number(13, 2), 7, 17, 2, 333},
                {bench::slot_number(1, 2), 2, 13, 1, 1}},
               2, 2500);
}

TEST(delay_node_stream_in_import_unit) {
  // An import unit holding a node stream is a local source and gets H
  for (int latency = 1; latency <= 2; ++latency) {
    bench::Bench bench;
    bench.model.set_latency_match(latency);
    EXPECT_TRUE(bench.set_unit_source(12, 5));
    EXPECT_EQ(bench.model.unit_source(12), 5);
    check_delays(bench,
                 {{bench::slot_number(0, 0), 0, 12, 0, 10},
                  {bench::slot_number(1, 0), 5, 5, 1, 10},
                  {bench::slot_number(2, 1), 1, 12, 2, 1000}},
                 latency, 2500);
  }
}
