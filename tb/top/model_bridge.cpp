// DPI-C bridge between the top-level testbench and the bit-exact model
#include <algorithm>
#include <array>
#include <cstdarg>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <map>
#include <memory>
#include <set>
#include <string>
#include <utility>
#include <vector>

#include "emulator_model.h"

namespace {

constexpr int kNodes = 10;
constexpr int kLanes = 18;
constexpr int64_t kSamplePs = 50000;
constexpr int kUnknown = -1000000;
constexpr size_t kKeptOutputs = 4096;

enum Kind { kData = 0, kSearch = 1, kReady = 2, kMute = 3, kViolation = 4, kNone = 9 };

struct Sent { uint32_t word = 0; bool data = false; };
struct Received { uint32_t word = 0; int kind = kNone; int64_t start_ps = 0; };
// a word of the line monitor, at the word phase the emulator sends at
struct LineWord { int64_t chassis; uint32_t word; int kind; int offset; int64_t start_ps; };

// Register write as the model sees it, applied before the step of its sample. A push
// carries the staged gains and boundary as they were when it was written.
struct Event {
  size_t epoch;
  int64_t sample;
  int address;
  uint32_t data;
  std::vector<emu::Gain> gains;
  uint32_t boundary = 0;
};

using Outputs = std::array<emu::Iq, emu::kReceivers>;

struct Candidate {
  int node_offset, mesh_offset;
  emu::Model model;
  int mismatches = 0;
  std::vector<std::string> first;
};

struct Epoch {
  int64_t first_chassis_seen = 0;      // chassis of the reset end, for the search range
  int64_t chassis_base = kUnknown;     // estimate of chassis minus sample, from SAMPLE_INDEX
  int64_t output_offset = kUnknown;    // receiver word of sample n is decoded at chassis n + this
  int64_t node_offset = kUnknown;      // node word latched at sample n was sent at chassis n + this
  int64_t mesh_offset = kUnknown;
  int64_t last_sample = INT64_MAX;     // set when the next core reset starts
};

struct Bridge {
  int lanes = 24;
  bool verbose = false;
  bool corrupt = false;

  std::vector<std::vector<Sent>> sent = std::vector<std::vector<Sent>>(kLanes);
  std::vector<std::vector<Received>> received = std::vector<std::vector<Received>>(kLanes);
  std::set<std::pair<int, int64_t>> losses;   // (stream, chassis) of words that declared a loss
  int64_t phase_ps[kLanes] = {};

  // register mirror for the model
  std::vector<Event> events;
  size_t next_event = 0;
  emu::Gain staged[emu::kMaxSlots];
  uint32_t keyframe_boundary = 0;
  uint64_t seed_low[kNodes] = {};
  int32_t noise_mantissa[kNodes] = {443, 443, 443, 443, 443, 443, 443, 443, 443, 443};
  int noise_shift[kNodes] = {};
  uint64_t seed[kNodes];
  bool latency_auto = true;
  int latency_match = 1;
  int export_source[8];

  std::vector<Epoch> epochs;
  // outputs of the chosen model by epoch and sample, the last kKeptOutputs of each
  std::vector<std::map<int64_t, Outputs>> outputs;
  std::vector<Candidate> candidates;
  std::unique_ptr<emu::Model> model;     // chosen after calibration
  size_t model_epoch = 0;

  // comparison
  bool compare = false;
  bool hold = false;                     // a host request with immediate effects is in flight
  int64_t quiet_until = -1;              // sample before which outputs are not compared
  int64_t compared = 0, informative = 0, mismatches = 0, missing = 0;
  int printed = 0;
  std::vector<std::string> failures;

  // line monitor, kept only while a reset is watched, and the words at the phase it had when the
  // watch began
  bool line_watch = false;
  std::vector<std::vector<LineWord>> line = std::vector<std::vector<LineWord>>(kLanes);
  std::vector<std::vector<LineWord>> held = std::vector<std::vector<LineWord>>(kLanes);
  std::vector<std::string> line_messages;
  double line_figures[8] = {};

  // latency figures
  double local_latency_ns = -1, import_pin_latency_ns = -1, import_hop_latency_ns = -1;
  double forward_min_ns = 1e9, forward_max_ns = -1;
  int64_t forward_words = 0, forward_unmatched = 0;
  int forward_unmatched_first = -1, forward_unmatched_last = -1;

  Bridge() {
    for (int k = 0; k < kNodes; ++k) seed[k] = emu::default_seed(k);
    for (int e = 0; e < 8; ++e) export_source[e] = 31;
  }

  Epoch& epoch() { return epochs.back(); }

  void fail(const std::string& text) {
    if (failures.size() < 40) failures.push_back(text);
  }

  // sample in which a write accepted now takes effect, from the SAMPLE_INDEX estimate
  int64_t tag(int chassis) {
    if (epoch().chassis_base == kUnknown) return 0;
    return chassis - epoch().chassis_base + 1;
  }
};

using StreamSampleArray = std::array<emu::StreamSample, emu::kStreams>;

Bridge* bridge = nullptr;

Bridge& get() {
  if (!bridge) bridge = new Bridge();
  return *bridge;
}

StreamSampleArray make_inputs(Bridge& b, int64_t sample, int64_t node_offset, int64_t mesh_offset) {
  StreamSampleArray in{};
  for (int s = 0; s < kLanes; ++s) {
    int64_t chassis = sample + (s < kNodes ? node_offset : mesh_offset);
    emu::StreamSample& x = in[s];
    x.data = false;
    x.loss = b.losses.count({s, chassis}) > 0;
    if (chassis >= 0 && chassis < static_cast<int64_t>(b.sent[s].size()) && b.sent[s][chassis].data) {
      uint32_t word = b.sent[s][chassis].word;
      x.data = true;
      x.word.i = emu::sign_extend(word >> 12, 12);
      x.word.q = emu::sign_extend(word, 12);
    }
  }
  return in;
}

// Chassis sample in which stream source sent word as data, searched from chassis back over the six
// before it, as an export forwards it; -1 if it did not
int64_t sent_chassis(const Bridge& b, int source, int64_t chassis, uint32_t word) {
  if (source < 0 || source >= kLanes) return -1;
  const auto& from = b.sent[source];
  for (int64_t k = chassis; k >= std::max<int64_t>(0, chassis - 6); --k)
    if (k < static_cast<int64_t>(from.size()) && from[k].data && from[k].word == word) return k;
  return -1;
}

bool sensitive(int address) {
  return address == 0x0101 || (address >= 0x0110 && address < 0x0122) || (address >= 0x0140 && address < 0x0168);
}

void apply(Bridge& b, emu::Model& m, const Event& e) {
  int a = e.address;
  uint32_t d = e.data;
  if (a == 0x0101) {
    if (!b.latency_auto) m.set_latency_match(d & 3);
  } else if (a == 0x0104) {
    m.set_shadow_generation(static_cast<uint8_t>(d >> 8));
  } else if (a == 0x0105) {
    if (d & 1) m.arm_commit();
    if (d & 2) m.disarm_commit();
  } else if (a == 0x0106) {
    m.clear_shadow();
  } else if (a == 0x0108) {
    if (d & 0x100) m.clear_push_refused();
  } else if (a == 0x0109) {
    m.clear_late_count();
  } else if (a == 0x010A) {
    m.clear_mismatch_count();
  } else if (a == 0x010B) {
    m.clear_blocked_count();
  } else if (a == 0x010C) {
    emu::Keyframe k;
    k.generation = static_cast<uint8_t>(d);
    k.boundary = e.boundary;
    k.gains = e.gains;
    m.push_keyframe(k);
  } else if (a >= 0x0110 && a < 0x0122) {
    m.set_unit_source(a - 0x0110, static_cast<int>(d & 31));
  } else if (a >= 0x0140 && a < 0x0168) {
    int k = (a - 0x0140) / 4;
    switch ((a - 0x0140) % 4) {
      case 0: m.set_noise_level(k, emu::sign_extend(d, 18), (d >> 18) & 15); break;
      case 2: m.set_seed(k, (static_cast<uint64_t>(d) << 32) | b.seed_low[k]); break;
      case 3: m.clear_saturation_count(k); break;
      default: break;
    }
  } else if (a == 0x7FFF) {
    m.set_latency_match(d & 3);
  } else if (a >= 0x1000 && a < 0x1000 + emu::kMaxSlots) {
    m.write_shadow_slot(a - 0x1000, d);
  }
}

// Register state the bridge needs at write time (staging registers live in the core, not the model)
void mirror(Bridge& b, int a, uint32_t d) {
  if (a == 0x0100) b.latency_auto = (d >> 1) & 1;
  if (a == 0x010D) b.keyframe_boundary = d;
  if (a >= 0x2000 && a < 0x2000 + 2 * emu::kMaxSlots) {
    int s = (a - 0x2000) / 2;
    if ((a & 1) == 0) {
      b.staged[s].mr = emu::sign_extend(d, 18);
      b.staged[s].shift = (d >> 18) & 15;
      if (b.corrupt && s == 0) b.staged[s].mr ^= 1 << 10;
    } else {
      b.staged[s].mi = emu::sign_extend(d, 18);
    }
  }
  if (a >= 0x0140 && a < 0x0168) {
    int k = (a - 0x0140) / 4;
    if ((a - 0x0140) % 4 == 0) {
      b.noise_mantissa[k] = emu::sign_extend(d, 18);
      b.noise_shift[k] = (d >> 18) & 15;
    }
    if ((a - 0x0140) % 4 == 1) b.seed_low[k] = d;
    if ((a - 0x0140) % 4 == 2) b.seed[k] = (static_cast<uint64_t>(d) << 32) | b.seed_low[k];
  }
  if (a >= 0x01C0 && a < 0x01C8) b.export_source[a - 0x01C0] = static_cast<int>(d & 31);
}

bool output_ready(const Epoch& e, int64_t sample, int64_t chassis_now) {
  int64_t m = sample + e.output_offset;
  return m + 3 < chassis_now;
}

bool inputs_ready(Bridge& b, int64_t sample, int64_t node_offset, int64_t mesh_offset) {
  for (int s = 0; s < kLanes; ++s) {
    int64_t chassis = sample + (s < kNodes ? node_offset : mesh_offset);
    if (chassis >= static_cast<int64_t>(b.sent[s].size())) return false;
  }
  return true;
}

void apply_due(Bridge& b, emu::Model& m, size_t& cursor, size_t epoch, int64_t sample) {
  while (cursor < b.events.size() && b.events[cursor].epoch < epoch) ++cursor;
  while (cursor < b.events.size() && b.events[cursor].epoch == epoch && b.events[cursor].sample <= sample)
    apply(b, m, b.events[cursor++]);
}

// compare one step of a model against the decoded receiver words; returns mismatching receivers
int compare_step(Bridge& b, const Epoch& e, const std::array<emu::Iq, emu::kReceivers>& out, int64_t sample,
                 bool record, std::vector<std::string>* notes = nullptr) {
  int bad = 0;
  int64_t m = sample + e.output_offset;
  for (int r = 0; r < emu::kReceivers; ++r) {
    const Received* word = (m >= 0 && m < static_cast<int64_t>(b.received[r].size())) ? &b.received[r][m] : nullptr;
    if (!word || word->kind != kData) {
      ++bad;
      if (record) {
        ++b.missing;
        if (b.printed++ < 12)
          std::printf("  sample %lld receiver %d: no data word (kind %d)\n", static_cast<long long>(sample), r,
                      word ? word->kind : -1);
      }
      continue;
    }
    int32_t i = emu::sign_extend(word->word >> 12, 12), q = emu::sign_extend(word->word, 12);
    if (i != out[r].i || q != out[r].q) {
      ++bad;
      if (notes && notes->size() < 12) {
        char text[160];
        std::snprintf(text, sizeof text, "sample %lld receiver %d: rtl (%d, %d) model (%d, %d)",
                      static_cast<long long>(sample), r, i, q, out[r].i, out[r].q);
        notes->push_back(text);
      }
      if (record) {
        ++b.mismatches;
        if (b.printed++ < 12)
          std::printf("  sample %lld receiver %d: rtl (%d, %d) model (%d, %d)\n", static_cast<long long>(sample), r, i,
                      q, out[r].i, out[r].q);
      }
    }
  }
  return bad;
}

bool any_gain(const emu::Model& m) {
  for (int s = 0; s < m.slots(); ++s) {
    emu::Gain g = m.slot_gain(s);
    if ((g.mr != 0 || g.mi != 0) && m.active_slot(s).enable) return true;
  }
  return false;
}

void measure_latency(Bridge& b, int64_t sample) {
  Epoch& e = b.epoch();
  int64_t m = sample + e.output_offset;
  if (m < 0 || m >= static_cast<int64_t>(b.received[0].size())) return;
  const Received& out = b.received[0][m];
  if (out.kind != kData) return;
  int h = b.model->latency_match();
  int64_t node_source = sample - h + e.node_offset;
  int64_t mesh_source = sample + e.mesh_offset;
  double reference = 100000.0;
  b.local_latency_ns = (out.start_ps - (reference + node_source * kSamplePs + b.phase_ps[0])) / 1000.0;
  b.import_pin_latency_ns = (out.start_ps - (reference + mesh_source * kSamplePs + b.phase_ps[10])) / 1000.0;
  b.import_hop_latency_ns = (out.start_ps - (reference + mesh_source * kSamplePs + b.phase_ps[0])) / 1000.0;
}

// choose the input offsets once the candidates have seen enough taps
void decide(Bridge& b) {
  Candidate* best = nullptr;
  int h = b.latency_match;
  for (Candidate& c : b.candidates) {
    if (!best || c.mismatches < best->mismatches ||
        (c.mismatches == best->mismatches && c.mesh_offset == c.node_offset - h && best->mesh_offset != best->node_offset - h))
      best = &c;
  }
  Epoch& e = b.epochs[b.model_epoch];
  e.node_offset = best->node_offset;
  e.mesh_offset = best->mesh_offset;
  std::printf("input offsets: output n + %lld, node words n + %lld, imports n + %lld (%d mismatching receiver words)\n",
              static_cast<long long>(e.output_offset), static_cast<long long>(best->node_offset),
              static_cast<long long>(best->mesh_offset), best->mismatches);

  // the decision window counts as compared: its mismatches are real ones
  b.mismatches += best->mismatches;
  b.compared += b.informative;
  for (const auto& line : best->first) std::printf("  %s\n", line.c_str());
  if (best->mismatches > b.informative * emu::kReceivers / 2)
    b.fail("no input alignment makes the model match most receiver words");

  // after a restart the inputs must keep their place against the outputs
  if (b.model_epoch > 0) {
    const Epoch& first = b.epochs.front();
    int64_t node_moved = (e.node_offset - e.output_offset) - (first.node_offset - first.output_offset);
    int64_t mesh_moved = (e.mesh_offset - e.output_offset) - (first.mesh_offset - first.output_offset);
    if (node_moved != 0 || mesh_moved != 0) {
      char text[160];
      std::snprintf(text, sizeof text, "after the core reset node words moved %lld and imports %lld samples against the outputs",
                    static_cast<long long>(node_moved), static_cast<long long>(mesh_moved));
      b.fail(text);
    }
  }
  b.model = std::make_unique<emu::Model>(best->model);
  b.candidates.clear();
  b.informative = 0;
}

void spawn_candidates(Bridge& b, const emu::Model& start) {
  const Epoch& e = b.epochs[b.model_epoch];
  int h = b.latency_match;
  b.candidates.clear();
  for (int latency = 2; latency <= 14; ++latency)
    for (int spread = -3; spread <= 3; ++spread) {
      int64_t node = e.output_offset + h - latency;
      b.candidates.push_back(Candidate{static_cast<int>(node), static_cast<int>(node - h + spread), start, 0, {}});
    }
  b.informative = 0;
}

// Receiver outputs of the noise generators alone from sample 0, as after a core reset with zero gains
std::vector<std::array<emu::Iq, emu::kReceivers>> noise_outputs(const Bridge& b, int64_t samples) {
  emu::Model noise(emu::Config{b.lanes});
  for (int k = 0; k < kNodes; ++k) {
    noise.set_noise_level(k, b.noise_mantissa[k], b.noise_shift[k]);
    noise.set_seed(k, b.seed[k]);
  }
  StreamSampleArray quiet{};
  for (auto& x : quiet) x.data = false;
  std::vector<std::array<emu::Iq, emu::kReceivers>> out;
  for (int64_t n = 0; n < samples; ++n) out.push_back(noise.step(quiet));
  return out;
}

const char* kind_name(int kind) {
  static const char* const names[] = {"data", "SEARCH", "READY", "MUTE", "violation"};
  return kind >= 0 && kind <= 4 ? names[kind] : "none";
}

std::string word_text(uint32_t word) {
  char text[40];
  std::snprintf(text, sizeof text, "(%d, %d)", emu::sign_extend(word >> 12, 12), emu::sign_extend(word, 12));
  return text;
}

void line_message(Bridge& b, const char* format, ...) __attribute__((format(printf, 2, 3)));

void line_message(Bridge& b, const char* format, ...) {
  char text[240];
  va_list args;
  va_start(args, format);
  std::vsnprintf(text, sizeof text, format, args);
  va_end(args);
  b.line_messages.push_back(text);
}

}  // namespace

extern "C" {

void bridge_init(int lanes, int verbose, int corrupt) {
  Bridge& b = get();
  b.lanes = lanes;
  b.verbose = verbose;
  b.corrupt = corrupt;
  b.epochs.push_back(Epoch{});
}

void bridge_set_phase(int lane, long long phase_ps) { get().phase_ps[lane] = phase_ps; }

void bridge_sent(int stream, int chassis, int word, int is_data) {
  Bridge& b = get();
  if (chassis < 0) return;
  auto& log = b.sent.at(stream);
  if (static_cast<int>(log.size()) <= chassis) log.resize(chassis + 1);
  log[chassis] = Sent{static_cast<uint32_t>(word) & 0xFFFFFF, is_data != 0};
}

void bridge_received(int lane, int chassis, int word, int kind, long long start_ps) {
  Bridge& b = get();
  if (chassis < 0) return;
  auto& log = b.received.at(lane);
  if (static_cast<int>(log.size()) <= chassis) log.resize(chassis + 1);
  log[chassis] = Received{static_cast<uint32_t>(word) & 0xFFFFFF, kind, start_ps};

  // forwarded words: find the source word and time the forward
  if (lane >= kNodes && kind == kData) {
    int source = b.export_source[lane - kNodes];
    if (source < 0 || source >= kLanes) return;
    int64_t k = sent_chassis(b, source, chassis, static_cast<uint32_t>(word) & 0xFFFFFF);
    if (k >= 0) {
      double ns = (start_ps - (100000.0 + k * kSamplePs + b.phase_ps[source])) / 1000.0;
      b.forward_min_ns = std::min(b.forward_min_ns, ns);
      b.forward_max_ns = std::max(b.forward_max_ns, ns);
      ++b.forward_words;
      return;
    }
    ++b.forward_unmatched;
    if (b.forward_unmatched_first < 0) b.forward_unmatched_first = chassis;
    b.forward_unmatched_last = chassis;
    if (b.verbose && b.forward_unmatched <= 8)
      std::printf("export %d chassis %d: word %06x not sent by stream %d\n", lane - kNodes, chassis,
                  static_cast<unsigned>(word) & 0xFFFFFF, source);
  }
}

void bridge_write(int chassis, int address, int data) {
  Bridge& b = get();
  mirror(b, address, static_cast<uint32_t>(data));
  int64_t sample = b.tag(chassis);
  Event e{b.epochs.size() - 1, sample, address, static_cast<uint32_t>(data), {}, 0};
  if (address == 0x010C) {
    int count = static_cast<int>((static_cast<uint32_t>(data) >> 8) & 0xFF);
    for (int s = 0; s < count; ++s) e.gains.push_back(s < emu::kMaxSlots ? b.staged[s] : emu::Gain{});
    e.boundary = b.keyframe_boundary;
  }
  b.events.push_back(e);
  if (sensitive(address)) b.quiet_until = std::max(b.quiet_until, sample + 3);
}

// Through the host port a write takes effect somewhere between its request and its answer,
// so the samples in between are not compared when the write acts at once
int bridge_sensitive(int address) { return sensitive(address) ? 1 : 0; }

void bridge_hold(int on) { get().hold = on != 0; }

// The word of this stream sent in this chassis sample declared a loss
void bridge_stream_loss(int stream, int chassis) { get().losses.insert({stream, chassis}); }

int bridge_count_kind(int lane, int kind, int chassis_from, int chassis_to) {
  Bridge& b = get();
  int count = 0;
  const auto& log = b.received.at(lane);
  for (int c = std::max(0, chassis_from); c <= chassis_to && c < static_cast<int>(log.size()); ++c)
    if (log[c].kind == kind) ++count;
  return count;
}

int bridge_count_sent(int stream, int chassis_from, int chassis_to) {
  Bridge& b = get();
  int count = 0;
  const auto& log = b.sent.at(stream);
  for (int c = std::max(0, chassis_from); c <= chassis_to && c < static_cast<int>(log.size()); ++c)
    if (log[c].data) ++count;
  return count;
}

void bridge_set_latency_match(int chassis, int h) {
  Bridge& b = get();
  b.latency_match = h;
  int64_t sample = b.tag(chassis);
  b.events.push_back(Event{b.epochs.size() - 1, sample, 0x7FFF, static_cast<uint32_t>(h)});
  b.quiet_until = std::max(b.quiet_until, sample + 3);
}

void bridge_sample_index(int chassis_request, int chassis_response, int value) {
  Bridge& b = get();
  Epoch& e = b.epoch();
  e.chassis_base = chassis_response - static_cast<int64_t>(static_cast<uint32_t>(value));
  if (b.verbose)
    std::printf("SAMPLE_INDEX %d read between chassis %d and %d\n", value, chassis_request, chassis_response);
}

int bridge_current_sample(int chassis) { return static_cast<int>(get().tag(chassis)); }

void bridge_compare(int enable) { get().compare = enable != 0; }

// Core reset: the running epoch ends near this chassis and numbering restarts
void bridge_core_reset(int chassis) {
  Bridge& b = get();
  Epoch& old = b.epoch();
  int64_t last = old.chassis_base == kUnknown ? 0 : chassis - old.chassis_base;
  old.last_sample = last;
  Epoch next;
  next.first_chassis_seen = chassis;
  b.epochs.push_back(next);
  b.compare = false;
  b.quiet_until = -1;
  b.printed = 0;
}

// Output offset from the noise alone: gains must be zero in the window
int bridge_calibrate_output(int chassis_from, int chassis_to) {
  Bridge& b = get();
  Epoch& e = b.epoch();
  int64_t samples = chassis_to - std::max<int64_t>(0, e.first_chassis_seen) + 64;
  if (e.chassis_base != kUnknown) samples = chassis_to - e.chassis_base + 64;
  auto out = noise_outputs(b, samples);

  for (int64_t offset = chassis_to - samples; offset <= chassis_to; ++offset) {
    bool all = true;
    int used = 0;
    for (int64_t m = chassis_from; m <= chassis_to && all; ++m) {
      int64_t n = m - offset;
      if (n < 0 || n >= samples) { all = false; break; }
      for (int r = 0; r < emu::kReceivers && all; ++r) {
        if (m >= static_cast<int64_t>(b.received[r].size()) || b.received[r][m].kind != kData) { all = false; break; }
        uint32_t w = b.received[r][m].word;
        if (emu::sign_extend(w >> 12, 12) != out[n][r].i || emu::sign_extend(w, 12) != out[n][r].q) all = false;
        ++used;
      }
    }
    if (all && used > 0) {
      e.output_offset = offset;
      std::printf("output offset: receiver words of sample n leave in chassis sample n + %lld (%d words matched)\n",
                  static_cast<long long>(offset), used);
      if (e.chassis_base != kUnknown)
        std::printf("  SAMPLE_INDEX places sample 0 at chassis %lld\n", static_cast<long long>(e.chassis_base));
      return 1;
    }
  }
  b.fail("receiver words do not match the noise sequence at any offset");
  return 0;
}

// Step the model as far as the logs allow
void bridge_tick(int chassis_now) {
  Bridge& b = get();
  for (;;) {
    Epoch& e = b.epochs[b.model_epoch];
    if (e.output_offset == kUnknown) return;

    // candidate input offsets until the taps decide
    if (!b.model && b.candidates.empty()) {
      spawn_candidates(b, emu::Model(emu::Config{b.lanes}));
      b.next_event = 0;
    }
    if (!b.candidates.empty()) {
      int64_t high_node = INT64_MIN, high_mesh = INT64_MIN;
      for (auto& c : b.candidates) {
        high_node = std::max<int64_t>(high_node, c.node_offset);
        high_mesh = std::max<int64_t>(high_mesh, c.mesh_offset);
      }
      int64_t n = b.candidates.front().model.sample_index();
      if (n > e.last_sample) {
        decide(b);
        continue;
      }
      if (!output_ready(e, n, chassis_now) || !inputs_ready(b, n, high_node, high_mesh)) return;
      size_t cursor = b.next_event;
      bool informative = false;
      for (auto& c : b.candidates) {
        size_t own = b.next_event;
        apply_due(b, c.model, own, b.model_epoch, n);
        cursor = own;
        auto out = c.model.step(make_inputs(b, n, c.node_offset, c.mesh_offset));
        if (any_gain(c.model)) informative = true;
        if (b.compare && !b.hold && n >= b.quiet_until) c.mismatches += compare_step(b, e, out, n, false, &c.first);
      }
      b.next_event = cursor;
      if (b.compare && !b.hold && n >= b.quiet_until && informative) ++b.informative;
      if (b.informative >= 300) decide(b);
      continue;
    }

    emu::Model& m = *b.model;
    int64_t n = m.sample_index();
    if (n > e.last_sample) {
      // the core reset ends this epoch: the model restarts with the next one
      if (b.model_epoch + 1 >= b.epochs.size()) return;
      if (b.epochs[b.model_epoch + 1].output_offset == kUnknown) return;
      ++b.model_epoch;
      m.reset();
      spawn_candidates(b, m);
      b.model.reset();
      continue;
    }
    if (!output_ready(e, n, chassis_now) || !inputs_ready(b, n, e.node_offset, e.mesh_offset)) return;
    apply_due(b, m, b.next_event, b.model_epoch, n);
    auto out = m.step(make_inputs(b, n, e.node_offset, e.mesh_offset));
    if (b.outputs.size() <= b.model_epoch) b.outputs.resize(b.model_epoch + 1);
    auto& kept = b.outputs[b.model_epoch];
    kept[n] = out;
    if (kept.size() > kKeptOutputs) kept.erase(kept.begin());
    bool live = b.model_epoch + 1 == b.epochs.size();
    if (live && b.compare && !b.hold && n >= b.quiet_until) {
      ++b.compared;
      compare_step(b, e, out, n, true);
      if (b.local_latency_ns < 0 && any_gain(m)) measure_latency(b, n);
    }
  }
}

// Outputs are compared from this chassis sample on
void bridge_compare_from(int chassis) {
  Bridge& b = get();
  const Epoch& e = b.epoch();
  if (e.output_offset != kUnknown) b.quiet_until = std::max<int64_t>(b.quiet_until, chassis - e.output_offset);
  b.compare = true;
}

int bridge_model_sample() {
  Bridge& b = get();
  return b.model ? static_cast<int>(b.model->sample_index()) : -1;
}

int bridge_saturation_count(int receiver) {
  Bridge& b = get();
  return b.model ? static_cast<int>(b.model->saturation_count(receiver)) : -1;
}

int bridge_model_counter(int which) {
  Bridge& b = get();
  if (!b.model) return -1;
  switch (which) {
    case 0: return static_cast<int>(b.model->late_count());
    case 1: return static_cast<int>(b.model->mismatch_count());
    case 2: return static_cast<int>(b.model->blocked_count());
    case 3: return b.model->active_generation();
    case 4: return b.model->latency_match();
    case 5: return b.model->commit_armed();
    case 6: return b.model->keyframes_queued();
    case 7: return b.model->push_refused();
    default: return -1;
  }
}

void bridge_note_failure(const char* text) { get().fail(text); }

double bridge_figure(int which) {
  Bridge& b = get();
  switch (which) {
    case 0: return b.local_latency_ns;
    case 1: return b.import_pin_latency_ns;
    case 2: return b.import_hop_latency_ns;
    case 3: return b.forward_words ? b.forward_min_ns : -1;
    case 4: return b.forward_words ? b.forward_max_ns : -1;
    case 5: return static_cast<double>(b.forward_words);
    case 6: return static_cast<double>(b.forward_unmatched);
    case 10: return b.forward_unmatched_first;
    case 11: return b.forward_unmatched_last;
    case 7: return b.epoch().node_offset == kUnknown ? 1e9 : static_cast<double>(b.epoch().node_offset);
    case 8: return b.epoch().mesh_offset == kUnknown ? 1e9 : static_cast<double>(b.epoch().mesh_offset);
    case 9: return b.epoch().output_offset == kUnknown ? 1e9 : static_cast<double>(b.epoch().output_offset);
    default: return 0;
  }
}

// Summary line and failure count of the whole run
int bridge_report() {
  Bridge& b = get();
  std::printf("compared %lld samples x 10 receivers: %lld mismatching words, %lld missing\n",
              static_cast<long long>(b.compared), static_cast<long long>(b.mismatches),
              static_cast<long long>(b.missing));
  for (const auto& f : b.failures) std::printf("  failure: %s\n", f.c_str());
  return static_cast<int>(b.failures.size() + (b.mismatches + b.missing > 0 ? 1 : 0));
}

}  // extern "C"

extern "C" {

// Line monitor: the far ends report every word at the emulator's word phase, aligned or not
void bridge_line_watch(int on) {
  Bridge& b = get();
  b.line_watch = on != 0;
  if (on) {
    for (auto& log : b.line) log.clear();
    for (auto& log : b.held) log.clear();
  }
}

int bridge_line_watching() { return get().line_watch ? 1 : 0; }

void bridge_line(int lane, int chassis, int word, int kind, int offset, long long start_ps) {
  Bridge& b = get();
  if (!b.line_watch) return;
  b.line.at(lane).push_back(LineWord{chassis, static_cast<uint32_t>(word) & 0xFFFFFF, kind, offset, start_ps});
}

void bridge_line_held(int lane, int chassis, int word, int kind, int offset, long long start_ps) {
  Bridge& b = get();
  if (!b.line_watch) return;
  b.held.at(lane).push_back(LineWord{chassis, static_cast<uint32_t>(word) & 0xFFFFFF, kind, offset, start_ps});
}

const char* bridge_line_message(int index) {
  Bridge& b = get();
  return index >= 0 && index < static_cast<int>(b.line_messages.size()) ? b.line_messages[index].c_str() : "";
}

double bridge_line_figure(int which) {
  Bridge& b = get();
  return which >= 0 && which < 8 ? b.line_figures[which] : 0;
}

// Words of one lane that start from from_ps to to_ps, up to its first data word. The first data
// word must follow a run of eight SEARCH words with consecutive sequence numbers, and the last
// training run before it must be at its own word phase. Returns the number of messages.
int bridge_line_scan(int lane, long long from_ps, long long to_ps) {
  Bridge& b = get();
  b.line_messages.clear();
  std::fill(std::begin(b.line_figures), std::end(b.line_figures), -1.0);
  const LineWord* previous = nullptr;
  const LineWord* data = nullptr;
  int words = 0, violations = 0, search_run = 0, longest = 0, training_run = 0, training_offset = -1;
  int64_t run_ps = -1;
  for (const LineWord& w : b.line.at(lane)) {
    if (w.start_ps < from_ps) continue;
    if (w.start_ps > to_ps) break;
    if (w.kind == kData) {
      data = &w;
      break;
    }
    ++words;
    bool adjacent = previous && previous->offset == w.offset &&
                    std::abs(w.start_ps - previous->start_ps - kSamplePs) < 1000;
    bool next_number = previous && (w.word & 15) == ((previous->word + 1) & 15);
    bool training = w.kind == kSearch || w.kind == kReady;
    bool previous_training = previous && (previous->kind == kSearch || previous->kind == kReady);
    search_run = w.kind != kSearch ? 0
               : (adjacent && previous->kind == kSearch && next_number) ? search_run + 1 : 1;
    training_run = !training ? 0 : (adjacent && previous_training && next_number) ? training_run + 1 : 1;
    longest = std::max(longest, search_run);
    if (search_run == 8 && run_ps < 0) run_ps = w.start_ps;
    if (training_run >= 8) training_offset = w.offset;
    if (w.kind == kViolation) ++violations;
    previous = &w;
  }
  b.line_figures[0] = data ? static_cast<double>(data->start_ps) : -1;
  b.line_figures[1] = data ? static_cast<double>(data->chassis) : -1;
  b.line_figures[2] = words;
  b.line_figures[3] = longest;
  b.line_figures[4] = static_cast<double>(run_ps);
  if (!data) {
    line_message(b, "lane %d sent no data word in %.2f us (%d words, longest SEARCH run %d)", lane,
                 (to_ps - from_ps) / 1.0e6, words, longest);
  } else if (run_ps < 0) {
    line_message(b, "lane %d sent data word %s at bit offset %d in chassis %lld, %d words after the start, before any "
                 "run of eight SEARCH words (longest SEARCH run %d)", lane, word_text(data->word).c_str(), data->offset,
                 static_cast<long long>(data->chassis), words, longest);
  } else if (training_offset != data->offset) {
    line_message(b, "lane %d sent its first data word at bit offset %d, but its last training run before it was at "
                 "offset %d", lane, data->offset, training_offset);
  }
  if (violations > 0)
    line_message(b, "lane %d sent %d code violations before its first data word", lane, violations);
  if (b.verbose)
    for (const LineWord& w : b.line.at(lane))
      if (w.start_ps >= from_ps && w.start_ps <= to_ps)
        std::printf("  lane %d chassis %lld offset %d, %.3f ns after the start: %s %06x\n", lane,
                    static_cast<long long>(w.chassis), w.offset, (w.start_ps - from_ps) / 1000.0, kind_name(w.kind),
                    w.word);
  return static_cast<int>(b.line_messages.size());
}

// Chassis sample in which the node lanes carry the output of sample 0 after a restart, found by
// sliding the words from chassis_from to chassis_to along the noise sequence (gains must be
// zero). The search starts at earliest; -1 if no offset matches every word. held takes the words
// at the phase the monitor had when the watch began.
int bridge_line_output(int chassis_from, int chassis_to, int earliest, int held) {
  Bridge& b = get();
  if (chassis_to < chassis_from || chassis_from < earliest) return -1;
  const auto& log = held ? b.held : b.line;
  std::vector<std::vector<const LineWord*>> at(kNodes, std::vector<const LineWord*>(chassis_to - chassis_from + 1));
  for (int r = 0; r < kNodes; ++r)
    for (const LineWord& w : log[r])
      if (w.chassis >= chassis_from && w.chassis <= chassis_to) at[r][w.chassis - chassis_from] = &w;
  auto out = noise_outputs(b, chassis_to - earliest + 1);
  int best = -1, best_matched = -1;
  for (int offset = earliest; offset <= chassis_from; ++offset) {
    int matched = 0;
    for (int m = chassis_from; m <= chassis_to; ++m)
      for (int r = 0; r < kNodes; ++r) {
        const LineWord* w = at[r][m - chassis_from];
        const emu::Iq& x = out[m - offset][r];
        matched += w && w->kind == kData && emu::sign_extend(w->word >> 12, 12) == x.i &&
                   emu::sign_extend(w->word, 12) == x.q;
      }
    if (matched == kNodes * (chassis_to - chassis_from + 1)) return offset;
    if (matched > best_matched) best = offset, best_matched = matched;
  }
  std::printf("line monitor: no chassis for sample 0 from %d, the best (%d) matches %d of %d words\n", earliest, best,
              best_matched, kNodes * (chassis_to - chassis_from + 1));
  for (int r = 0, shown = 0; r < kNodes && shown < 4; ++r)
    for (int m = chassis_from; m <= chassis_to && shown < 4; ++m) {
      const LineWord* w = at[r][m - chassis_from];
      const emu::Iq& x = out[m - best][r];
      if (w && w->kind == kData && emu::sign_extend(w->word >> 12, 12) == x.i && emu::sign_extend(w->word, 12) == x.q)
        continue;
      ++shown;
      std::printf("  lane %d chassis %d: %s %s, noise (%d, %d)\n", r, m, w ? kind_name(w->kind) : "no word",
                  w ? word_text(w->word).c_str() : "", x.i, x.q);
    }
  return -1;
}

// After a restart every lane sends MUTE from from_ps to mute_until_ps. On the node lanes no data
// word starts from from_ps until the output of sample 0 (chassis sample0), and every data word
// from there to chassis_to is the noise of its sample alone. Code violations count from from_ps.
//
// A core reset keeps every lane's word phase (keep_phase). The words are then those at the phase
// the monitor had when the watch began, and on all 18 lanes from the start of the watch to
// chassis_to the monitor must find no other phase, no word may be missing, every training run
// counts up by one, no word is a violation and every export data word is one its source sent.
// Node data words from chassis old_from until from_ps must be the outputs of the epoch before
// the reset (old_from < 0 leaves them out). A sample0 below zero leaves out the node data words
// after the reset. Returns the number of messages.
int bridge_line_restart(long long from_ps, long long mute_until_ps, int sample0, int chassis_to, int keep_phase,
                        int old_from) {
  Bridge& b = get();
  b.line_messages.clear();
  const auto& log = keep_phase ? b.held : b.line;
  for (int lane = 0; lane < kLanes; ++lane) {
    int other = 0;
    const LineWord* first = nullptr;
    for (const LineWord& w : log[lane])
      if (w.start_ps >= from_ps && w.start_ps < mute_until_ps && w.kind != kMute && !other++) first = &w;
    if (other)
      line_message(b, "lane %d sent %d words other than MUTE during the reset, the first %s %06x in chassis %lld", lane,
                   other, kind_name(first->kind), first->word, static_cast<long long>(first->chassis));
  }

  // outputs of the epoch that the reset ended
  const std::map<int64_t, Outputs>* old_outputs = nullptr;
  int64_t old_offset = kUnknown;
  if (old_from >= 0 && b.epochs.size() >= 2) {
    size_t index = b.epochs.size() - 2;
    old_offset = b.epochs[index].output_offset;
    if (index < b.outputs.size()) old_outputs = &b.outputs[index];
  }

  auto out = noise_outputs(b, sample0 < 0 ? 1 : std::max(1, chassis_to - sample0 + 1));
  for (int r = 0; r < kNodes; ++r) {
    int early = 0, wrong = 0, violations = 0, old_compared = 0, old_wrong = 0, old_missing = 0;
    const LineWord* first_early = nullptr;
    const LineWord* first_wrong = nullptr;
    const LineWord* first_violation = nullptr;
    const LineWord* first_old_wrong = nullptr;
    const LineWord* first_old_missing = nullptr;
    const Outputs* old_wrong_outputs = nullptr;
    for (const LineWord& w : log[r]) {
      if (w.chassis > chassis_to) break;
      if (w.start_ps < from_ps) {
        if (w.kind != kData || old_from < 0 || w.chassis < old_from) continue;
        const Outputs* model = nullptr;
        if (old_outputs && old_offset != kUnknown) {
          auto found = old_outputs->find(w.chassis - old_offset);
          if (found != old_outputs->end()) model = &found->second;
        }
        if (!model) {
          if (!old_missing++) first_old_missing = &w;
          continue;
        }
        ++old_compared;
        const emu::Iq& x = (*model)[r];
        if ((emu::sign_extend(w.word >> 12, 12) != x.i || emu::sign_extend(w.word, 12) != x.q) && !old_wrong++) {
          first_old_wrong = &w;
          old_wrong_outputs = model;
        }
        continue;
      }
      if (w.kind == kViolation && !keep_phase && !violations++) first_violation = &w;
      if (w.kind != kData || sample0 < 0) continue;
      if (w.chassis < sample0) {
        if (!early++) first_early = &w;
        continue;
      }
      const emu::Iq& x = out[w.chassis - sample0][r];
      if (emu::sign_extend(w.word >> 12, 12) != x.i || emu::sign_extend(w.word, 12) != x.q)
        if (!wrong++) first_wrong = &w;
    }
    if (early)
      line_message(b, "lane %d sent %d data words before the output of sample 0 in chassis %d, the first %s in chassis "
                   "%lld", r, early, sample0, word_text(first_early->word).c_str(),
                   static_cast<long long>(first_early->chassis));
    if (wrong) {
      const emu::Iq& x = out[first_wrong->chassis - sample0][r];
      line_message(b, "lane %d sent %d data words that are not the restarted outputs, the first %s in chassis %lld "
                   "where sample %lld is (%d, %d)", r, wrong, word_text(first_wrong->word).c_str(),
                   static_cast<long long>(first_wrong->chassis),
                   static_cast<long long>(first_wrong->chassis - sample0), x.i, x.q);
    }
    if (violations)
      line_message(b, "lane %d sent %d code violations after the reset, the first %06x in chassis %lld", r, violations,
                   first_violation->word, static_cast<long long>(first_violation->chassis));
    if (old_from >= 0 && old_wrong) {
      const emu::Iq& x = (*old_wrong_outputs)[r];
      line_message(b, "lane %d sent %d data words before the reset that are not the model's outputs, the first %s in "
                   "chassis %lld where the model gives (%d, %d)", r, old_wrong, word_text(first_old_wrong->word).c_str(),
                   static_cast<long long>(first_old_wrong->chassis), x.i, x.q);
    }
    if (old_from >= 0 && old_missing)
      line_message(b, "lane %d: %d data words before the reset have no model output to compare with, the first in "
                   "chassis %lld", r, old_missing, static_cast<long long>(first_old_missing->chassis));
    if (old_from >= 0 && old_compared == 0)
      line_message(b, "lane %d: no data word from chassis %d until the reset was compared", r, old_from);
  }
  if (!keep_phase) return static_cast<int>(b.line_messages.size());

  for (int lane = 0; lane < kLanes; ++lane) {
    const auto& words = b.held[lane];
    if (words.empty()) {
      line_message(b, "lane %d: the monitor reported no word at its phase", lane);
      continue;
    }
    int offset = words.front().offset;
    for (const LineWord& w : b.line[lane])
      if (w.offset != offset) {
        line_message(b, "lane %d moved its word phase from bit offset %d to %d in chassis %lld", lane, offset, w.offset,
                     static_cast<long long>(w.chassis));
        break;
      }

    int gaps = 0, breaks = 0, violations = 0, unsent = 0;
    const LineWord* first_gap = nullptr;
    const LineWord* first_break = nullptr;
    const LineWord* before_break = nullptr;
    const LineWord* first_violation = nullptr;
    const LineWord* first_unsent = nullptr;
    const LineWord* previous = nullptr;
    int source = lane >= kNodes ? b.export_source[lane - kNodes] : -1;
    for (const LineWord& w : words) {
      if (w.chassis > chassis_to) break;
      bool training = w.kind == kSearch || w.kind == kReady;
      bool previous_training = previous && (previous->kind == kSearch || previous->kind == kReady);
      if (previous && w.chassis != previous->chassis + 1 && !gaps++) first_gap = &w;
      if (training && previous_training && (w.word & 15) != ((previous->word + 1) & 15) && !breaks++) {
        first_break = &w;
        before_break = previous;
      }
      if (w.kind == kViolation && !violations++) first_violation = &w;
      if (lane >= kNodes && w.kind == kData && sent_chassis(b, source, w.chassis, w.word) < 0 && !unsent++)
        first_unsent = &w;
      previous = &w;
    }
    if (gaps)
      line_message(b, "lane %d: %d words missing at bit offset %d, the first before chassis %lld", lane, gaps, offset,
                   static_cast<long long>(first_gap->chassis));
    if (breaks)
      line_message(b, "lane %d broke %d training runs at bit offset %d, the first with %s %d after %s %d in chassis %lld",
                   lane, breaks, offset, kind_name(first_break->kind), static_cast<int>(first_break->word & 15),
                   kind_name(before_break->kind), static_cast<int>(before_break->word & 15),
                   static_cast<long long>(first_break->chassis));
    if (violations)
      line_message(b, "lane %d sent %d code violations at bit offset %d, the first %06x in chassis %lld", lane,
                   violations, offset, first_violation->word, static_cast<long long>(first_violation->chassis));
    if (unsent)
      line_message(b, "lane %d sent %d data words that stream %d never sent, the first %s in chassis %lld", lane, unsent,
                   source, word_text(first_unsent->word).c_str(), static_cast<long long>(first_unsent->chassis));
  }
  return static_cast<int>(b.line_messages.size());
}

}  // extern "C"
