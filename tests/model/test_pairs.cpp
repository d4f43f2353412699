// Read-crossbar pair rule of the table loader (TABLE_ERROR bit 4)
#include "bench.h"

namespace {

using reference::GainValue;

struct Read {
  int lane, cycle;
  emu::SlotEntry entry;
};

uint32_t load(bench::Bench& bench, const std::vector<Read>& reads) {
  bench.model.clear_shadow();
  for (const Read& read : reads)
    bench.model.write_shadow_slot(bench::slot_number(read.lane, read.cycle), emu::encode_slot(read.entry));
  return bench.model.table_errors();
}

constexpr uint32_t kNone = 0;
constexpr uint32_t kPortTwice = reference::kPortTwiceBit;
constexpr uint32_t kWriteCycle = reference::kWriteCycleBit;
constexpr uint32_t kBus = reference::kBusBit;
constexpr uint32_t kRange = reference::kRangeBit;
constexpr uint32_t kPair = reference::kPairBit;

constexpr int kLaneCounts[] = {24, 26};

// Read k (0 to 5) of a third of the units
emu::SlotEntry third_read(int third, int k, int copy, int receiver = 0, int delay = 0) {
  return bench::slot(receiver, 6 * third + k, copy, delay);
}

int first_lane_b(int lanes) { return (lanes + 1) / 2; }

// Readable copies of one port group and window cycle, 16 on port A and 17 on port B over the six cycles
int readable_copies(int port) {
  int count = 0;
  for (int cycle = 0; cycle < 6; ++cycle)
    for (int copy = 0; copy < 3; ++copy) count += reference::copy_readable(copy, port, cycle);
  return count;
}

// Loader checks of the specification with the pair rule on copies. The
// first matching condition decides, and a flagged entry takes nothing.
class PairLoader {
 public:
  explicit PairLoader(int lanes) : lanes_(lanes) {
    for (auto& tag : bus_) tag = -1;
    for (auto& read : reads_) read = {-1, -1};
  }

  uint32_t write(int slot, uint32_t word) {
    if (slot < 0 || slot >= 6 * lanes_) return errors_;
    bool enable = word & 1;
    int receiver = (word >> 2) & 15, unit = (word >> 6) & 31, copy = (word >> 11) & 3;
    int delay = (word >> 13) & 1023;
    bool in_range = receiver <= 9 && unit <= 17 && copy <= 2 && delay <= 1000 && (word >> 23) == 0;
    int lane = slot / 6, cycle = slot % 6;

    // Read path
    if (written_[slot]) {
      errors_ |= kRange;
    } else {
      written_[slot] = true;
      if (enable) read(lane, cycle, unit, copy, in_range);
    }

    // Tap path bus
    if (enable && in_range) {
      int row = 3 * lane / lanes_, side = receiver < 5 ? 0 : 1;
      int& tag = bus_[(row * 2 + side) * 6 + cycle];
      if (tag < 0)
        tag = receiver;
      else if (tag != receiver)
        errors_ |= kBus;
    }
    return errors_;
  }

  uint32_t errors() const { return errors_; }
  bool unit_read(int unit) const { return unit_read_[unit]; }
  int flags_across_thirds() const { return flags_across_thirds_; }

 private:
  struct Taken {
    int unit, copy;
  };

  void read(int lane, int cycle, int unit, int copy, bool in_range) {
    int port = reference::read_port(lane, lanes_);
    int partner = reference::partner(lane, lanes_);
    if (!in_range) {
      errors_ |= kRange;
      return;
    }
    if (!reference::copy_readable(copy, port, cycle)) {
      errors_ |= kWriteCycle;
      return;
    }
    bool& port_used = port_[((unit * 3 + copy) * 2 + port) * 6 + cycle];
    const Taken* other = partner >= 0 ? &reads_[partner * 6 + cycle] : nullptr;
    if (port_used) {
      errors_ |= kPortTwice;
    } else if (other && other->copy == copy) {
      errors_ |= kPair;
      if (other->unit / 6 != unit / 6) ++flags_across_thirds_;
    } else {
      port_used = true;
      reads_[lane * 6 + cycle] = {unit, copy};
      unit_read_[unit] = true;
    }
  }

  int lanes_;
  uint32_t errors_ = 0;
  bool written_[156] = {};
  bool port_[18 * 3 * 2 * 6] = {};
  Taken reads_[156];
  bool unit_read_[18] = {};
  int bus_[3 * 2 * 6];
  int flags_across_thirds_ = 0;
};

const GainValue kStart{40000, -20000, 3};

}  // namespace

TEST(pair_error_bits_match_interface) {
  EXPECT_EQ(static_cast<uint32_t>(emu::kPortTwice), kPortTwice);
  EXPECT_EQ(static_cast<uint32_t>(emu::kWriteCycleRead), kWriteCycle);
  EXPECT_EQ(static_cast<uint32_t>(emu::kBusConflict), kBus);
  EXPECT_EQ(static_cast<uint32_t>(emu::kRange), kRange);

  // Bit 4 alone for a pair clash
  bench::Bench bench;
  EXPECT_EQ(load(bench, {{0, 0, bench::slot(0, 0, 0, 0)}, {1, 0, bench::slot(0, 1, 0, 0)}}), 16u);
}

TEST(pair_partners_on_one_copy_flagged) {
  for (int lanes : kLaneCounts) {
    bench::Bench bench(lanes);
    int cases = 0;
    for (int lane = 0; lane < lanes; ++lane) {
      int other = reference::partner(lane, lanes);
      if (other < lane) continue;
      int port = reference::read_port(lane, lanes);
      for (int cycle = 0; cycle < 6; ++cycle) {
        for (int copy = 0; copy < 3; ++copy) {
          if (!reference::copy_readable(copy, port, cycle)) continue;

          // Units of one third and of every other third, either lane written first
          for (int third = 0; third < 3; ++third) {
            for (int other_third = 0; other_third < 3; ++other_third) {
              std::string context = check::where(lanes, " lanes, lanes ", lane, " and ", other, " cycle ", cycle,
                                                 " copy ", copy, " thirds ", third, " and ", other_third);
              emu::SlotEntry first = third_read(third, 0, copy), second = third_read(other_third, 3, copy);
              EXPECT_EQ_AT(load(bench, {{lane, cycle, first}, {other, cycle, second}}), kPair, context);
              EXPECT_EQ_AT(load(bench, {{other, cycle, second}, {lane, cycle, first}}), kPair, context);
              ++cases;
            }
          }
        }
      }
    }

    // Six pairs a group, nine pairs of thirds on each readable copy
    EXPECT_EQ_AT(cases, 6 * 9 * readable_copies(0) + 6 * 9 * readable_copies(1), check::where(lanes, " lanes"));
  }
}

TEST(pair_same_unit_on_two_copies_allowed) {
  for (int lanes : kLaneCounts) {
    bench::Bench bench(lanes);
    for (int lane = 0; lane < lanes; ++lane) {
      if (reference::partner(lane, lanes) != lane + 1) continue;
      int port = reference::read_port(lane, lanes);
      for (int cycle = 0; cycle < 6; ++cycle) {
        for (int copy = 0; copy < 3; ++copy) {
          for (int other_copy = 0; other_copy < 3; ++other_copy) {
            if (copy == other_copy || !reference::copy_readable(copy, port, cycle) ||
                !reference::copy_readable(other_copy, port, cycle))
              continue;
            for (int unit = 0; unit < emu::kUnits; ++unit) {
              std::string context = check::where(lanes, " lanes, lane ", lane, " cycle ", cycle, " unit ", unit,
                                                 " copies ", copy, " and ", other_copy);
              EXPECT_EQ_AT(load(bench, {{lane, cycle, bench::slot(0, unit, copy, 0)},
                                        {lane + 1, cycle, bench::slot(0, unit, other_copy, 0)}}),
                           kNone, context);
            }
          }
        }
      }
    }
  }
}

TEST(pair_units_of_one_third_on_one_copy_flagged) {
  for (int lanes : kLaneCounts) {
    bench::Bench bench(lanes);
    for (int lane : {0, first_lane_b(lanes)}) {
      for (int copy = 0; copy < 3; ++copy) {
        for (int third = 0; third < 3; ++third) {
          for (int unit = 6 * third; unit < 6 * third + 6; ++unit) {
            for (int other = 6 * third; other < 6 * third + 6; ++other) {
              if (unit == other) continue;
              std::string context =
                  check::where(lanes, " lanes, lane ", lane, " copy ", copy, " units ", unit, " and ", other);
              EXPECT_EQ_AT(load(bench, {{lane, 1, bench::slot(0, unit, copy, 0)},
                                        {lane + 1, 1, bench::slot(0, other, copy, 0)}}),
                           kPair, context);
            }
          }
        }
      }
    }
  }
}

TEST(pair_units_of_two_thirds_on_one_copy_flagged) {
  const std::pair<int, int> units[] = {{5, 6}, {6, 5}, {11, 12}, {12, 11}, {0, 17}, {0, 6}, {6, 12}, {17, 3}};
  for (int lanes : kLaneCounts) {
    bench::Bench bench(lanes);
    for (int lane : {0, 4, first_lane_b(lanes), first_lane_b(lanes) + 8}) {
      for (int copy = 0; copy < 3; ++copy) {
        for (const auto& [unit, other] : units) {
          std::string context =
              check::where(lanes, " lanes, lane ", lane, " copy ", copy, " units ", unit, " and ", other);
          EXPECT_EQ_AT(load(bench, {{lane, 2, bench::slot(0, unit, copy, 0)},
                                    {lane + 1, 2, bench::slot(0, other, copy, 0)}}),
                       kPair, context);
        }
      }
    }
  }
}

TEST(pair_one_third_on_two_copies_allowed) {
  for (int lanes : kLaneCounts) {
    bench::Bench bench(lanes);
    for (int lane : {0, 6, first_lane_b(lanes), first_lane_b(lanes) + 10}) {
      int port = reference::read_port(lane, lanes);
      for (int cycle = 0; cycle < 6; ++cycle) {
        for (int copy = 0; copy < 3; ++copy) {
          for (int other_copy = 0; other_copy < 3; ++other_copy) {
            if (copy == other_copy || !reference::copy_readable(copy, port, cycle) ||
                !reference::copy_readable(other_copy, port, cycle))
              continue;
            for (int unit = 0; unit < emu::kUnits; ++unit) {
              for (int other = 6 * (unit / 6); other < 6 * (unit / 6) + 6; ++other) {
                if (other == unit) continue;
                std::string context = check::where(lanes, " lanes, lane ", lane, " cycle ", cycle, " units ", unit,
                                                   " and ", other, " copies ", copy, " and ", other_copy);
                EXPECT_EQ_AT(load(bench, {{lane, cycle, bench::slot(0, unit, copy, 0)},
                                          {lane + 1, cycle, bench::slot(0, other, other_copy, 0)}}),
                             kNone, context);
              }
            }
          }
        }
      }

      // Two thirds on two copies
      EXPECT_EQ(load(bench, {{lane, 2, bench::slot(0, 5, 0, 0)}, {lane + 1, 2, bench::slot(0, 6, 1, 0)}}), kNone);
      EXPECT_EQ(load(bench, {{lane, 2, bench::slot(0, 17, 2, 0)}, {lane + 1, 2, bench::slot(0, 0, 1, 0)}}), kNone);
    }
  }
}

TEST(pair_group_boundary) {
  struct Boundary {
    int lanes, lane, other;
    uint32_t errors;
  };
  const Boundary cases[] = {
      {24, 10, 11, kPair}, {24, 11, 12, kNone}, {24, 12, 13, kPair}, {24, 21, 22, kNone}, {24, 22, 23, kPair},
      {26, 10, 11, kPair}, {26, 11, 12, kNone}, {26, 12, 13, kNone}, {26, 13, 14, kPair}, {26, 14, 15, kNone},
      {26, 23, 24, kPair}, {26, 24, 25, kNone},
  };
  for (const Boundary& item : cases) {
    bench::Bench bench(item.lanes);
    for (int copy = 0; copy < 3; ++copy) {
      for (int third = 0; third < 3; ++third) {
        std::string context = check::where(item.lanes, " lanes, lanes ", item.lane, " and ", item.other, " copy ",
                                           copy, " thirds ", third, " and ", (third + 1) % 3);
        EXPECT_EQ_AT(load(bench, {{item.lane, 0, third_read(third, 1, copy)},
                                  {item.other, 0, third_read((third + 1) % 3, 2, copy)}}),
                     item.errors, context);
        EXPECT_EQ_AT(load(bench, {{item.lane, 0, third_read(third, 1, copy)},
                                  {item.other, 0, third_read(third, 2, copy)}}),
                     item.errors, context);
      }
    }
  }
}

TEST(pair_unpaired_lane) {
  bench::Bench bench(26);

  // Lanes 12 and 25 end their groups and may read a copy with any lane
  for (int lane : {12, 25}) {
    for (int other = 0; other < 26; ++other) {
      if (other == lane) continue;
      for (int copy = 0; copy < 3; ++copy) {
        for (int third = 0; third < 3; ++third) {
          std::string context = check::where("lane ", lane, " with ", other, " copy ", copy, " third ", third);
          EXPECT_EQ_AT(load(bench, {{other, 3, third_read(third, 0, copy)}, {lane, 3, third_read(2 - third, 4, copy)}}),
                       kNone, context);
        }
      }
    }
  }

  // Lane 12 on copy 0 beside five pairs that read copies 0 and 1
  std::vector<Read> reads;
  for (int lane = 0; lane < 10; ++lane) reads.push_back({lane, 0, bench::slot(0, 3 * lane % 17, lane % 2, 0)});
  reads.push_back({12, 0, bench::slot(0, 17, 0, 0)});
  EXPECT_EQ(load(bench, reads), kNone);
}

TEST(pair_lanes_of_two_pairs_allowed) {
  for (int lanes : kLaneCounts) {
    bench::Bench bench(lanes);
    for (int lane = 0; lane + 1 < lanes; ++lane) {
      if (reference::partner(lane, lanes) == lane + 1) continue;
      for (int copy = 0; copy < 3; ++copy) {
        std::string context = check::where(lanes, " lanes, lanes ", lane, " and ", lane + 1, " copy ", copy);
        EXPECT_EQ_AT(load(bench, {{lane, 1, bench::slot(0, 2, copy, 0)}, {lane + 1, 1, bench::slot(0, 3, copy, 0)}}),
                     kNone, context);
        EXPECT_EQ_AT(load(bench, {{lane, 1, bench::slot(0, 2, copy, 0)}, {lane + 1, 1, bench::slot(0, 14, copy, 0)}}),
                     kNone, context);
      }
    }
  }
}

TEST(pair_later_write_flagged) {
  for (int lanes : kLaneCounts) {
    bench::Bench bench(lanes);
    for (int lane : {0, first_lane_b(lanes)}) {
      int other = lane + 1, next = lane + 2;
      std::string context = check::where(lanes, " lanes, lanes ", lane, " and ", other);

      // The later write is flagged and leaves its copy port to lane + 2
      EXPECT_EQ_AT(load(bench, {{lane, 0, bench::slot(0, 1, 0, 0)},
                                {other, 0, bench::slot(0, 7, 0, 0)},
                                {next, 0, bench::slot(0, 7, 0, 5)}}),
                   kPair, context);
      EXPECT_EQ_AT(load(bench, {{lane, 0, bench::slot(0, 1, 0, 0)},
                                {other, 0, bench::slot(0, 7, 0, 0)},
                                {next, 0, bench::slot(0, 1, 0, 5)}}),
                   kPair | kPortTwice, context);

      // Written the other way round, the lower slot is the later one
      EXPECT_EQ_AT(load(bench, {{other, 0, bench::slot(0, 7, 0, 0)},
                                {lane, 0, bench::slot(0, 1, 0, 0)},
                                {next, 0, bench::slot(0, 1, 0, 5)}}),
                   kPair, context);
      EXPECT_EQ_AT(load(bench, {{other, 0, bench::slot(0, 7, 0, 0)},
                                {lane, 0, bench::slot(0, 1, 0, 0)},
                                {next, 0, bench::slot(0, 7, 0, 5)}}),
                   kPair | kPortTwice, context);
    }
  }
}

TEST(pair_check_order) {
  for (int lanes : kLaneCounts) {
    bench::Bench bench(lanes);
    for (int lane : {0, first_lane_b(lanes)}) {
      int other = lane + 1;
      std::string context = check::where(lanes, " lanes, lanes ", lane, " and ", other);

      // Copy port used twice
      EXPECT_EQ_AT(load(bench, {{lane, 0, bench::slot(0, 3, 0, 0)}, {other, 0, bench::slot(0, 3, 0, 9)}}),
                   kPortTwice, context);

      // Read in the write cycle, both lanes on the copy being written
      int copy = lane == 0 ? 0 : 1;
      EXPECT_EQ_AT(load(bench, {{lane, 4, bench::slot(0, 6, copy, 0)}, {other, 4, bench::slot(0, 13, copy, 0)}}),
                   kWriteCycle, context);
      if (lane == 0)
        EXPECT_EQ_AT(load(bench, {{lane, 5, bench::slot(0, 2, 2, 0)}, {other, 5, bench::slot(0, 13, 2, 0)}}),
                     kWriteCycle, context);

      // Out of range, either lane first
      EXPECT_EQ_AT(load(bench, {{lane, 0, bench::slot(0, 0, 0, 0)}, {other, 0, bench::slot(0, 7, 0, 1001)}}),
                   kRange, context);
      EXPECT_EQ_AT(load(bench, {{lane, 0, bench::slot(0, 0, 0, 1001)}, {other, 0, bench::slot(0, 7, 0, 0)}}),
                   kRange, context);
      bench.model.clear_shadow();
      bench.model.write_shadow_slot(bench::slot_number(lane, 0), reference::slot_word(true, false, 0, 0, 0, 0));
      bench.model.write_shadow_slot(bench::slot_number(other, 0),
                                    reference::slot_word(true, false, 0, 7, 0, 0) | (1u << 23));
      EXPECT_EQ_AT(bench.model.table_errors(), kRange, context);

      // A second write to a slot is ignored
      EXPECT_EQ_AT(load(bench, {{other, 0, bench::slot(0, 7, 1, 0)},
                                {lane, 0, bench::slot(0, 0, 0, 0)},
                                {other, 0, bench::slot(0, 7, 0, 0)}}),
                   kRange, context);

      // A disabled entry takes no copy
      emu::SlotEntry disabled = bench::slot(0, 0, 0, 0);
      disabled.enable = false;
      EXPECT_EQ_AT(load(bench, {{lane, 0, disabled}, {other, 0, bench::slot(0, 7, 0, 0)}}), kNone, context);

      // An entry flagged for its port reads nothing, so its partner may read that copy
      EXPECT_EQ_AT(load(bench, {{lane + 2, 0, bench::slot(0, 4, 1, 0)},
                                {lane, 0, bench::slot(0, 4, 1, 0)},
                                {other, 0, bench::slot(0, 15, 1, 0)}}),
                   kPortTwice, context);

      // The bus check still sees a flagged entry
      EXPECT_EQ_AT(load(bench, {{lane, 0, bench::slot(1, 0, 0, 0)}, {other, 0, bench::slot(3, 13, 0, 0)}}),
                   kPair | kBus, context);
    }
  }
}

TEST(pair_errors_sticky) {
  for (int lanes : kLaneCounts) {
    bench::Bench bench(lanes);
    std::string context = check::where(lanes, " lanes");
    EXPECT_EQ_AT(load(bench, {{2, 1, bench::slot(0, 2, 2, 0)}, {3, 1, bench::slot(0, 9, 2, 0)}}), kPair, context);

    // Clean writes and a TABLE_ERROR write leave the bit, a clear removes it
    bench.model.write_shadow_slot(bench::slot_number(4, 1), reference::slot_word(true, false, 0, 8, 1, 0));
    bench.model.write_shadow_slot(bench::slot_number(5, 1), reference::slot_word(true, false, 0, 9, 0, 0));
    EXPECT_EQ_AT(bench.model.table_errors(), kPair, context);
    bench.model.clear_table_errors();
    EXPECT_EQ_AT(bench.model.table_errors(), kPair, context);
    bench.model.clear_shadow();
    EXPECT_EQ_AT(bench.model.table_errors(), kNone, context);
  }
}

TEST(pair_flagged_unit_not_read) {
  for (int lanes : kLaneCounts) {
    bench::Bench bench(lanes);
    std::string context = check::where(lanes, " lanes");
    bench.run_to(1100);
    EXPECT_TRUE_AT(bench.set_unit_source(12, 4), context);
    EXPECT_TRUE_AT(!bench.model.unit_filled(12), context);

    // Units 1 and 12 on copy 2, two thirds on one copy
    int lane = first_lane_b(lanes);
    EXPECT_EQ_AT(load(bench, {{lane, 2, bench::slot(6, 1, 2, 0)}, {lane + 1, 2, bench::slot(6, 12, 2, 0)}}), kPair,
                 context);
    EXPECT_TRUE_AT(bench.model.shadow_filled(), context);
    EXPECT_EQ_AT(load(bench, {{lane, 2, bench::slot(6, 1, 2, 0)}, {lane + 1, 2, bench::slot(6, 12, 1, 0)}}), kNone,
                 context);
    EXPECT_TRUE_AT(!bench.model.shadow_filled(), context);
  }
}

TEST(pair_flagged_table_not_committed) {
  for (int lanes : kLaneCounts) {
    bench::Bench bench(lanes);
    std::string context = check::where(lanes, " lanes");
    bench::Placed base{0, bench::slot(0, 10, 1, 0)};
    bench.commit({base}, 1, 1, {{0, kStart}});
    bench.step();
    base.entry.is_new = false;

    // Partners of group B on units 6 and 14 of copy 2
    int lane = first_lane_b(lanes);
    int first = bench::slot_number(lane, 3), second = bench::slot_number(lane + 1, 3);
    bench::Placed reader{first, bench::slot(5, 6, 2, 0)};
    bench.load_shadow({base, reader, {second, bench::slot(5, 14, 2, 40)}}, 2);
    EXPECT_EQ_AT(bench.model.table_errors(), kPair, context);
    bench.model.arm_commit();
    uint32_t blocked = bench.model.blocked_count();
    bench.apply_at(2, 2, {{0, {5, 5, 0}}, {first, kStart}, {second, kStart}});
    bench.run_to(bench.now() + 10);
    EXPECT_EQ_AT(bench.model.active_generation(), 1, context);
    EXPECT_EQ_AT(bench.model.blocked_count(), blocked + 1, context);
    EXPECT_TRUE_AT(bench.model.commit_armed(), context);
    EXPECT_TRUE_AT(!bench.model.active_slot(first).enable, context);
    EXPECT_TRUE_AT(!bench.model.active_slot(second).enable, context);
    EXPECT_GAIN_AT(bench.model.slot_gain(0), kStart, context);

    // Clear, the second read on copy 0, commit
    bench::Placed moved{second, bench::slot(5, 14, 0, 40)};
    bench.model.clear_shadow();
    EXPECT_EQ_AT(bench.model.table_errors(), kNone, context);
    bench.load_shadow({base, reader, moved}, 2);
    EXPECT_EQ_AT(bench.model.table_errors(), kNone, context);
    GainValue gain{-70000, 33000, 1};
    bench.apply_at(2, 3, {{0, kStart}, {first, gain}, {second, gain}});
    std::vector<bench::Tap> taps = {{reader.entry, gain}, {moved.entry, gain}};
    bench.run_to(bench.now() + 200, [&](uint32_t n, const bench::Outputs& out) {
      bench::Expected expected = bench::expect(bench, n, taps, bench.model.latency_match());
      EXPECT_OUTPUT_AT(out[5], expected.out[5], check::where(context, ", sample ", n));
    });
    EXPECT_EQ_AT(bench.model.active_generation(), 2, context);
    EXPECT_EQ_AT(bench.model.blocked_count(), blocked + 1, context);
    EXPECT_TRUE_AT(bench.model.active_slot(second).enable, context);
  }
}

TEST(pair_sweep_two_reads) {
  // Every two lanes, window cycle, pair of copies and pair of thirds, units apart so no copy port is shared
  for (int lanes : kLaneCounts) {
    bench::Bench bench(lanes);
    int flagged = 0;
    for (int lane = 0; lane < lanes; ++lane) {
      for (int other = lane + 1; other < lanes; ++other) {
        bool partners = reference::partner(lane, lanes) == other;
        for (int cycle = 0; cycle < 6; ++cycle) {
          for (int copy = 0; copy < 3; ++copy) {
            for (int other_copy = 0; other_copy < 3; ++other_copy) {
              bool readable = reference::copy_readable(copy, reference::read_port(lane, lanes), cycle) &&
                              reference::copy_readable(other_copy, reference::read_port(other, lanes), cycle);
              uint32_t expected = !readable ? kWriteCycle : (partners && copy == other_copy ? kPair : kNone);
              for (int third = 0; third < 3; ++third) {
                for (int other_third = 0; other_third < 3; ++other_third) {
                  uint32_t errors = load(bench, {{lane, cycle, third_read(third, 0, copy)},
                                                 {other, cycle, third_read(other_third, 1, other_copy)}});
                  if (expected == kPair) ++flagged;
                  if (!EXPECT_EQ_AT(errors, expected,
                                    check::where(lanes, " lanes, lanes ", lane, " and ", other, " cycle ", cycle,
                                                 " copies ", copy, " and ", other_copy, " thirds ", third, " and ",
                                                 other_third)))
                    return;
                }
              }
            }
          }
        }
      }
    }
    EXPECT_EQ_AT(flagged, 6 * 9 * readable_copies(0) + 6 * 9 * readable_copies(1), check::where(lanes, " lanes"));
  }
}

TEST(pair_random_tables_match_specification) {
  for (int lanes : kLaneCounts) {
    bench::Bench bench(lanes);
    bench.run_to(1100);
    EXPECT_TRUE(bench.set_unit_source(12, 4));
    EXPECT_TRUE(bench.set_unit_source(15, 7));
    uint64_t state = 0x2545F4914F6CDD1Dull + static_cast<uint64_t>(lanes);
    auto next = [&state](uint32_t range) {
      state = reference::xorshift(state);
      return static_cast<int>((state >> 11) % range);
    };

    int pair_tables = 0, two_third_tables = 0;
    for (int table = 0; table < 3000; ++table) {
      bench.model.clear_shadow();
      PairLoader loader(lanes);
      for (int write = 0; write < 40; ++write) {
        // Mostly legal fields on a few lanes and units, so that reads meet
        int slot = next(6 * lanes + 4);
        if (next(2)) slot = 6 * next(6) + next(6);
        int receiver = next(40) ? next(10) : 10 + next(6);
        int unit = next(40) ? next(18) : 18 + next(14);
        int copy = next(40) ? next(3) : 3;
        int delay = next(40) ? next(1001) : 1001 + next(23);
        uint32_t word = reference::slot_word(next(20) != 0, next(2), receiver, unit, copy, delay);
        if (next(60) == 0) word |= 1u << (23 + next(9));

        bench.model.write_shadow_slot(slot, word);
        uint32_t expected = loader.write(slot, word);
        std::string context = check::where(lanes, " lanes, table ", table, " write ", write, " slot ", slot,
                                           " word 0x", std::hex, word);
        if (!EXPECT_EQ_AT(bench.model.table_errors(), expected, context)) return;
      }
      bool filled = !loader.unit_read(12) && !loader.unit_read(15);
      if (!EXPECT_EQ_AT(bench.model.shadow_filled(), filled, check::where(lanes, " lanes, table ", table))) return;
      if (loader.errors() & kPair) ++pair_tables;
      if (loader.flags_across_thirds() > 0) ++two_third_tables;
    }

    // Enough tables reach the pair check, also with units of two thirds
    EXPECT_TRUE_AT(pair_tables > 500, check::where(lanes, " lanes, ", pair_tables, " tables with bit 4"));
    EXPECT_TRUE_AT(two_third_tables > 200,
                   check::where(lanes, " lanes, ", two_third_tables, " tables with bit 4 across thirds"));
  }
}
