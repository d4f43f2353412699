// Noise generators and noise scaling
#include <algorithm>

#include "bench.h"

namespace {

using reference::Complex;

struct Level {
  int32_t mantissa;
  int shift;
};

const Level kLevels[emu::kReceivers] = {{65536, 0}, {131071, 0}, {1, 0},        {99134, 7}, {131071, 15},
                                        {-65536, 3}, {40000, 10}, {-131072, 0}, {87, 1},    {3, 15}};

uint64_t next_random(uint64_t& state) {
  state = state * 6364136223846793005ull + 1442695040888963407ull;
  return state;
}

}  // namespace

TEST(noise_helpers) {
  EXPECT_EQ(emu::default_seed(0), 0x9E3779B97F4A7C15ull);
  EXPECT_EQ(emu::default_seed(9), 0x9E3779B97F4A7C1Eull);

  // Worked out separately
  EXPECT_EQ(reference::xorshift(0x9E3779B97F4A7C15ull), 0xDC1B77AE0BF34DADull);
  EXPECT_EQ(reference::xorshift(1), 0x40822041ull);
  EXPECT_EQ(reference::noise_z(0xDC1B77AE0BF34DADull).i, -6);
  EXPECT_EQ(reference::noise_z(0xDC1B77AE0BF34DADull).q, 30);
  EXPECT_EQ(reference::noise_z(0x64F0EEB9026E6076ull).i, 328);
  EXPECT_EQ(reference::noise_z(0x64F0EEB9026E6076ull).q, -3);
  EXPECT_EQ(reference::noise_z(0x8080808080808080ull).i, -510);
  EXPECT_EQ(reference::noise_z(0x7F7F7F7F7F7F7F7Full).q, 510);
  EXPECT_EQ(reference::scale_noise(-6, 65536, 0), -384);
  EXPECT_EQ(reference::scale_noise(30, 65536, 0), 1920);
  EXPECT_EQ(reference::scale_noise(328, 65536, 0), 20992);
  EXPECT_EQ(reference::scale_noise(-6, 443, 0), -3);
  EXPECT_EQ(reference::scale_noise(30, 443, 0), 13);
  EXPECT_EQ(reference::scale_noise(-510, 131071, 0), -65280);
  EXPECT_EQ(reference::scale_noise(510, -131072, 0), -65280);

  // Extremes of z
  for (uint64_t state : {0x8080808080808080ull, 0x7F7F7F7F7F7F7F7Full, 0x7F7F7F7F80808080ull}) {
    std::string context = check::where("state 0x", std::hex, state);
    EXPECT_EQ_AT(emu::noise_z(state).i, reference::noise_z(state).i, context);
    EXPECT_EQ_AT(emu::noise_z(state).q, reference::noise_z(state).q, context);
  }

  uint64_t random = 99;
  for (int trial = 0; trial < 2000; ++trial) {
    uint64_t state = next_random(random);
    std::string context = check::where("state 0x", std::hex, state);
    EXPECT_EQ_AT(emu::xorshift_step(state), reference::xorshift(state), context);
    Complex z = reference::noise_z(state);
    EXPECT_EQ_AT(emu::noise_z(state).i, z.i, context);
    EXPECT_EQ_AT(emu::noise_z(state).q, z.q, context);
    int32_t mantissa = static_cast<int32_t>(next_random(random) % 262144) - 131072;
    int shift = static_cast<int>(next_random(random) % 16);
    EXPECT_EQ_AT(emu::scale_noise(z.i, mantissa, shift), reference::scale_noise(z.i, mantissa, shift), context);
  }
}

TEST(noise_default_seed_states) {
  bench::Bench bench;
  std::array<uint64_t, emu::kReceivers> state;
  for (int receiver = 0; receiver < emu::kReceivers; ++receiver) {
    state[receiver] = reference::default_seed(receiver);
    EXPECT_EQ_AT(bench.model.noise_state(receiver), state[receiver], check::where("receiver ", receiver));
  }

  // The state is stepped before use, so sample 0 already uses one step from the seed
  const uint64_t first_states[3] = {0xDC1B77AE0BF34DADull, 0x64F0EEB9026E6076ull, 0x7B07CE91E5906136ull};
  const Complex first_z[3] = {{-6, 30}, {328, -3}, {14, -29}};
  for (int t = 0; t < 3; ++t) {
    bench.step();
    EXPECT_EQ_AT(bench.model.noise_state(0), first_states[t], check::where("step ", t));
    EXPECT_EQ_AT(bench.model.receiver_z(0).i, first_z[t].i, check::where("step ", t));
    EXPECT_EQ_AT(bench.model.receiver_z(0).q, first_z[t].q, check::where("step ", t));
  }

  // Every generator steps every sample
  for (int receiver = 0; receiver < emu::kReceivers; ++receiver)
    for (int t = 0; t < 3; ++t) state[receiver] = reference::xorshift(state[receiver]);
  bench.run_to(200, [&](uint32_t n, const bench::Outputs&) {
    for (int receiver = 0; receiver < emu::kReceivers; ++receiver) {
      state[receiver] = reference::xorshift(state[receiver]);
      Complex z = reference::noise_z(state[receiver]);
      std::string context = check::where("sample ", n, " receiver ", receiver);
      EXPECT_EQ_AT(bench.model.noise_state(receiver), state[receiver], context);
      EXPECT_EQ_AT(bench.model.receiver_z(receiver).i, z.i, context);
      EXPECT_EQ_AT(bench.model.receiver_z(receiver).q, z.q, context);
    }
  });
}

TEST(noise_seed_write) {
  bench::Bench bench;
  bench.run_to(10);
  uint64_t other = bench.model.noise_state(4);
  bench.model.set_seed(3, 1);

  bench.step();
  EXPECT_EQ(bench.model.noise_state(3), 0x40822041ull);
  EXPECT_EQ(bench.model.receiver_z(3).i, 37);
  EXPECT_EQ(bench.model.receiver_z(3).q, 2);
  EXPECT_EQ(bench.model.noise_state(4), reference::xorshift(other));

  bench.step();
  EXPECT_EQ(bench.model.noise_state(3), 0x100041060C011441ull);
  EXPECT_EQ(bench.model.receiver_z(3).i, 100);
  EXPECT_EQ(bench.model.receiver_z(3).q, 89);

  // Core reset returns to the seed
  bench.run_to(50);
  bench.model.reset();
  bench.history.clear();
  EXPECT_EQ(bench.model.sample_index(), 0u);
  bench.step();
  EXPECT_EQ(bench.model.noise_state(3), 0x40822041ull);
  EXPECT_EQ(bench.model.noise_state(0), 0xDC1B77AE0BF34DADull);
}

TEST(noise_scaling) {
  bench::Bench bench;
  std::array<uint64_t, emu::kReceivers> state;
  for (int receiver = 0; receiver < emu::kReceivers; ++receiver) {
    bench.model.set_noise_level(receiver, kLevels[receiver].mantissa, kLevels[receiver].shift);
    bench.model.set_seed(receiver, 0x0123456789ABCDEFull * (receiver + 1));
    state[receiver] = 0x0123456789ABCDEFull * (receiver + 1);
  }

  bench.run_to(500, [&](uint32_t n, const bench::Outputs& out) {
    for (int receiver = 0; receiver < emu::kReceivers; ++receiver) {
      state[receiver] = reference::xorshift(state[receiver]);
      Complex z = reference::noise_z(state[receiver]);
      const Level& level = kLevels[receiver];
      int64_t noise_i = reference::scale_noise(z.i, level.mantissa, level.shift);
      int64_t noise_q = reference::scale_noise(z.q, level.mantissa, level.shift);
      std::string context = check::where("sample ", n, " receiver ", receiver);
      EXPECT_EQ_AT(bench.model.receiver_noise(receiver).i, noise_i, context);
      EXPECT_EQ_AT(bench.model.receiver_noise(receiver).q, noise_q, context);
      EXPECT_EQ_AT(bench.model.receiver_sum(receiver).i, 0, context);
      EXPECT_EQ_AT(out[receiver].i, reference::output(noise_i), context);
      EXPECT_EQ_AT(out[receiver].q, reference::output(noise_q), context);
    }
  });
}

TEST(noise_level_zero) {
  bench::Bench bench;
  for (int receiver = 0; receiver < emu::kReceivers; ++receiver) bench.model.set_noise_level(receiver, 0, receiver);

  reference::GainValue gain{70000, -30000, 0};
  std::vector<bench::Placed> table = {{bench::slot_number(0, 0), bench::slot(0, 10, 0, 3)},
                                      {bench::slot_number(1, 0), bench::slot(6, 2, 1, 0)}};
  std::vector<bench::Tap> taps = {{table[0].entry, gain}, {table[1].entry, gain}};
  bench.commit(table, 1, 1, {{table[0].slot, gain}, {table[1].slot, gain}});

  uint64_t previous = bench.model.noise_state(0);
  bench.run_to(bench.now() + 500, [&](uint32_t n, const bench::Outputs& out) {
    bench::Expected expected = bench::expect(bench, n, taps, bench.model.latency_match());
    for (int receiver = 0; receiver < emu::kReceivers; ++receiver) {
      std::string context = check::where("sample ", n, " receiver ", receiver);
      EXPECT_EQ_AT(bench.model.receiver_noise(receiver).i, 0, context);
      EXPECT_EQ_AT(bench.model.receiver_noise(receiver).q, 0, context);
      EXPECT_OUTPUT_AT(out[receiver], expected.out[receiver], context);
    }
    EXPECT_EQ_AT(bench.model.noise_state(0), reference::xorshift(previous), check::where("sample ", n));
    previous = bench.model.noise_state(0);
  });
}

TEST(noise_added_before_rounding) {
  bench::Bench bench;
  uint64_t seed = 0xFEEDFACE12345678ull;
  bench.model.set_seed(0, seed);
  bench.model.set_noise_level(0, 131071, 2);
  bench.model.set_seed(5, seed);
  bench.model.set_noise_level(5, -99999, 0);

  reference::GainValue gain{-120000, 64000, 1};
  std::vector<bench::Placed> table = {{bench::slot_number(0, 0), bench::slot(0, 10, 0, 0)},
                                      {bench::slot_number(0, 1), bench::slot(0, 3, 0, 100)},
                                      {bench::slot_number(1, 0), bench::slot(5, 11, 1, 7)}};
  std::vector<bench::Tap> taps;
  bench::SlotGains gains;
  for (const bench::Placed& placed : table) {
    taps.push_back({placed.entry, gain});
    gains.push_back({placed.slot, gain});
  }

  uint64_t state = seed;
  std::array<int64_t, emu::kReceivers * 2> noise{};
  auto advance = [&]() {
    state = reference::xorshift(state);
    Complex z = reference::noise_z(state);
    noise[0] = reference::scale_noise(z.i, 131071, 2);
    noise[1] = reference::scale_noise(z.q, 131071, 2);
    noise[10] = reference::scale_noise(z.i, -99999, 0);
    noise[11] = reference::scale_noise(z.q, -99999, 0);
  };
  bench.commit(table, 1, 1, gains);
  for (uint32_t n = 0; n < bench.now(); ++n) state = reference::xorshift(state);
  bench.run_to(bench.now() + 1000, [&](uint32_t n, const bench::Outputs& out) {
    advance();
    bench::Expected expected = bench::expect(bench, n, taps, bench.model.latency_match(), &noise);
    for (int receiver : {0, 5}) {
      std::string context = check::where("sample ", n, " receiver ", receiver);
      EXPECT_EQ_AT(bench.model.receiver_noise(receiver).i, noise[2 * receiver], context);
      EXPECT_OUTPUT_AT(out[receiver], expected.out[receiver], context);
    }
  });
}

TEST(noise_default_level) {
  // A bare model, because the bench zeroes every level
  emu::Model model;
  bench::Inputs silence{};
  std::array<uint64_t, emu::kReceivers> state;
  for (int receiver = 0; receiver < emu::kReceivers; ++receiver) state[receiver] = reference::default_seed(receiver);

  // Sample 0 of receiver 0 by hand
  model.step(silence);
  EXPECT_EQ(model.receiver_noise(0).i, -3);
  EXPECT_EQ(model.receiver_noise(0).q, 13);

  // Every receiver at 443 and shift 0
  auto check_samples = [&](int count) {
    for (int t = 0; t < count; ++t) {
      bench::Outputs out = model.step(silence);
      for (int receiver = 0; receiver < emu::kReceivers; ++receiver) {
        state[receiver] = reference::xorshift(state[receiver]);
        Complex z = reference::noise_z(state[receiver]);
        int64_t noise_i = reference::scale_noise(z.i, reference::kDefaultNoiseMantissa, reference::kDefaultNoiseShift);
        int64_t noise_q = reference::scale_noise(z.q, reference::kDefaultNoiseMantissa, reference::kDefaultNoiseShift);
        std::string context = check::where("step ", t, " receiver ", receiver);
        EXPECT_EQ_AT(model.receiver_noise(receiver).i, noise_i, context);
        EXPECT_EQ_AT(model.receiver_noise(receiver).q, noise_q, context);
        EXPECT_EQ_AT(out[receiver].i, reference::output(noise_i), context);
        EXPECT_EQ_AT(out[receiver].q, reference::output(noise_q), context);
      }
    }
  };
  for (int receiver = 0; receiver < emu::kReceivers; ++receiver) state[receiver] = reference::xorshift(state[receiver]);
  check_samples(2000);

  // Kept by a core reset
  model.reset();
  for (int receiver = 0; receiver < emu::kReceivers; ++receiver) state[receiver] = reference::default_seed(receiver);
  check_samples(2000);

  // Idle outputs never look like a stuck line
  std::array<int, emu::kReceivers> run{};
  int longest = 0;
  for (int n = 0; n < 65536; ++n) {
    bench::Outputs out = model.step(silence);
    for (int receiver = 0; receiver < emu::kReceivers; ++receiver) {
      bool stuck = (out[receiver].i == 0 && out[receiver].q == 0) || (out[receiver].i == -1 && out[receiver].q == -1);
      run[receiver] = stuck ? run[receiver] + 1 : 0;
      longest = std::max(longest, run[receiver]);
    }
  }
  EXPECT_TRUE_AT(longest < 64, check::where("longest stuck run ", longest));
}

TEST(noise_mean_zero) {
  // Default seeds and level over 2^20 samples
  constexpr int kSamples = 1 << 20;
  emu::Model model;
  bench::Inputs silence{};
  std::array<double, emu::kReceivers * 2> z_sum{}, noise_sum{};
  for (int n = 0; n < kSamples; ++n) {
    model.step(silence);
    for (int receiver = 0; receiver < emu::kReceivers; ++receiver) {
      z_sum[2 * receiver] += model.receiver_z(receiver).i;
      z_sum[2 * receiver + 1] += model.receiver_z(receiver).q;
      noise_sum[2 * receiver] += model.receiver_noise(receiver).i;
      noise_sum[2 * receiver + 1] += model.receiver_noise(receiver).q;
    }
  }

  // Within 0.01 standard deviations, in z and in the noise word
  double noise_deviation = reference::kNoiseDeviation * reference::kDefaultNoiseMantissa / 1024.0;
  for (int k = 0; k < emu::kReceivers * 2; ++k) {
    double z_mean = z_sum[k] / kSamples / reference::kNoiseDeviation;
    double noise_mean = noise_sum[k] / kSamples / noise_deviation;
    std::string context = check::where("receiver ", k / 2, k % 2 ? " Q" : " I", " z mean ", z_mean,
                                       " noise mean ", noise_mean, " deviations");
    EXPECT_TRUE_AT(std::fabs(z_mean) < 0.01, context);
    EXPECT_TRUE_AT(std::fabs(noise_mean) < 0.01, context);
  }
}

TEST(noise_statistics) {
  // Power of the noise word and histogram of z over 2^20 samples
  constexpr int kSamples = 1 << 20;
  emu::Model model;
  const Level levels[emu::kReceivers] = {{65536, 0}, {131071, 1}, {40000, 2},  {65536, 3},  {65536, 4},
                                         {99134, 5}, {-65536, 6}, {65536, 7}, {131071, 8}, {443, 0}};
  for (int receiver = 0; receiver < emu::kReceivers; ++receiver)
    model.set_noise_level(receiver, levels[receiver].mantissa, levels[receiver].shift);

  // No input history kept
  bench::Inputs silence{};
  std::array<double, emu::kReceivers * 2> power{};
  std::vector<int64_t> histogram_i(1021, 0), histogram_q(1021, 0);
  for (int n = 0; n < kSamples; ++n) {
    model.step(silence);
    for (int receiver = 0; receiver < emu::kReceivers; ++receiver) {
      double noise_i = model.receiver_noise(receiver).i / 64.0, noise_q = model.receiver_noise(receiver).q / 64.0;
      power[2 * receiver] += noise_i * noise_i;
      power[2 * receiver + 1] += noise_q * noise_q;
    }
    int32_t z_i = model.receiver_z(0).i, z_q = model.receiver_z(0).q;
    if (!EXPECT_TRUE_AT(z_i >= -510 && z_i <= 510 && z_q >= -510 && z_q <= 510, check::where("sample ", n))) return;
    ++histogram_i[z_i + 510];
    ++histogram_q[z_q + 510];
  }

  // Power in output LSB squared, before the output rounding
  for (int receiver = 0; receiver < emu::kReceivers; ++receiver) {
    const Level& level = levels[receiver];
    double sigma = reference::kNoiseDeviation * level.mantissa / 65536.0 / std::ldexp(1.0, level.shift);
    for (int component = 0; component < 2; ++component) {
      double error = 10.0 * std::log10(power[2 * receiver + component] / kSamples / (sigma * sigma));
      EXPECT_TRUE_AT(std::fabs(error) < 0.05, check::where("receiver ", receiver, " component ", component,
                                                           " off by ", error, " dB"));
    }
  }

  // Exact counts of four int8 plus 2, indexed by z + 510
  std::vector<double> ways(1, 1.0);
  for (int byte = 0; byte < 4; ++byte) {
    std::vector<double> next(ways.size() + 255, 0.0);
    for (size_t k = 0; k < ways.size(); ++k)
      for (int value = 0; value < 256; ++value) next[k + value] += ways[k];
    ways = next;
  }

  for (const std::vector<int64_t>* histogram : {&histogram_i, &histogram_q}) {
    double chi_square = 0.0;
    int bins = 0;
    auto add_bin = [&](double expected, double observed) {
      chi_square += (observed - expected) * (observed - expected) / expected;
      ++bins;
    };

    // Tails merged towards the centre, remainders joining the centre bin
    const size_t centre = ways.size() / 2;
    double expected_left = 0.0, observed_left = 0.0;
    for (size_t k = 0; k < centre; ++k) {
      expected_left += ways[k] / 4294967296.0 * kSamples;
      observed_left += static_cast<double>((*histogram)[k]);
      if (expected_left >= 5.0) {
        add_bin(expected_left, observed_left);
        expected_left = observed_left = 0.0;
      }
    }
    double expected_right = 0.0, observed_right = 0.0;
    for (size_t k = ways.size() - 1; k > centre; --k) {
      expected_right += ways[k] / 4294967296.0 * kSamples;
      observed_right += static_cast<double>((*histogram)[k]);
      if (expected_right >= 5.0) {
        add_bin(expected_right, observed_right);
        expected_right = observed_right = 0.0;
      }
    }
    add_bin(expected_left + expected_right + ways[centre] / 4294967296.0 * kSamples,
            observed_left + observed_right + static_cast<double>((*histogram)[centre]));

    // Wilson-Hilferty 99.9% point
    double freedom = bins - 1;
    double spread = 2.0 / (9.0 * freedom);
    double limit = freedom * std::pow(1.0 - spread + 3.0902 * std::sqrt(spread), 3.0);
    EXPECT_TRUE_AT(chi_square < limit, check::where("chi-square ", chi_square, " limit ", limit, " bins ", bins));
  }
}
