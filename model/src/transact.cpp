#include "sangay/stream.hpp"

#include <deque>

namespace sangay {

namespace {

constexpr unsigned kFailedHeaderLimit = 4;
constexpr uint64_t kHuntLimit = 2048;

struct Event {
  size_t position;                   // words before the event
  StreamItem::Kind kind;
  uint32_t arg;
};

struct Bank {
  bool valid = false;
  uint8_t tag = 0;
  RateTable table{};
};

class Receiver {
public:
  explicit Receiver(const Stream& stream)
  {
    for (const StreamItem& item : stream) {
      if (item.kind == StreamItem::WORD) words_.push_back(item.word & kWordMask);
      else if (item.kind != StreamItem::COMMENT) events_.push_back({words_.size(), item.kind, item.arg});
    }
    report_.words = words_.size();
  }

  TransactReport run()
  {
    size_t i = 0;
    while (true) {
      take_events(i, false);
      if (i >= words_.size()) break;
      if (((words_[i] >> 32) & 0xFFFF) != kSync) {
        hunt_word();
        ++i;
        continue;
      }
      if (i + 3 > words_.size()) {
        note("stream ends inside a header at word " + std::to_string(i));
        break;
      }

      // header cut by a receive fault
      size_t fault = find_fault(i + 1, i + 3);
      if (fault != kNone) {
        i = fault;
        continue;
      }

      HostHeader hh = parse_host_header(words_[i], words_[i + 1], words_[i + 2]);
      if (!hh.crc_ok || !host_length_ok(hh)) {
        failed_header(i);
        hunt_word();
        ++i;
        continue;
      }
      good_header(i, hh.type == FT_TU || hh.type == FT_TABLE);
      take_events(i + 2, true);

      // SEQUENCE RULE
      long record = -1;
      if (hh.type == FT_TU || hh.type == FT_TABLE || hh.type == FT_IDLE) {
        unsigned gap = uint16_t(hh.seq - expected_);
        if (gap > kGapLimit) {
          retrain_due_ = true;
          retrain_reason_ = "sequence gap " + std::to_string(gap) + " at word " + std::to_string(i);
          ++i;
          continue;
        }
        for (unsigned k = 0; k < gap; ++k) push_record(uint16_t(expected_ + k), ABORT_LINK, false);
        expected_ = hh.seq;
        if (hh.type != FT_IDLE) {
          record = push_record(hh.seq, OK, hh.type == FT_TABLE);
          expected_ = uint16_t(hh.seq + 1);
          ++report_.frames;
        }
      }

      // PAYLOAD
      size_t end = i + 3 + hh.length;
      fault = hh.length ? find_fault(i + 3, end) : kNone;
      if (fault != kNone) {
        if (record >= 0 && hh.type == FT_TABLE) {
          records_[record].result.status = TABLE_FAIL;
          banks_[(hh.h1 >> 39) & 1].valid = false;
        } else if (record >= 0) {
          records_[record].result.status = ABORT_LINK;
        }
        i = fault;
        continue;
      }
      if (end > words_.size()) {
        note("stream ends inside the payload of the frame at word " + std::to_string(i));
        if (record >= 0) drop_last_record();
        break;
      }
      if (hh.length) take_events(end - 1, true);
      if (record >= 0) finish(records_[record].result, hh, i + 3);
      i = end;
    }
    take_events(~size_t(0), false);

    for (size_t r = 0; r < records_.size(); ++r) {
      uint8_t status = records_[r].result.status;
      records_[r].may_abort_lane = in_window_[r] && (status == OK || status == OK_EMPTY);
    }
    report_.records = std::move(records_);
    return std::move(report_);
  }

private:
  static constexpr size_t kNone = ~size_t(0);

  size_t find_fault(size_t from, size_t to) const
  {
    for (size_t e = next_event_; e < events_.size() && events_[e].position < to; ++e)
      if (events_[e].kind == StreamItem::RX_FAULT && events_[e].position >= from) return events_[e].position;
    return kNone;
  }

  void take_events(size_t limit, bool inside_frame)
  {
    while (next_event_ < events_.size() && events_[next_event_].position <= limit) {
      const Event& e = events_[next_event_++];
      switch (e.kind) {
      case StreamItem::RX_FAULT:
        clear_link_state();
        break;
      case StreamItem::RETRAIN:
        if (inside_frame) note("RETRAIN inside a frame at word " + std::to_string(e.position));
        clear_link_state();
        break;
      case StreamItem::GAP:
        if (inside_frame) note("GAP inside a frame at word " + std::to_string(e.position));
        if (hunting_) {
          hunt_words_ += e.arg;
          check_hunt();
        }
        break;
      case StreamItem::LANE_RESET:
        lane_reset(e.position);
        break;
      default:
        break;
      }
    }
  }

  void clear_link_state()
  {
    retrain_due_ = false;
    hunting_ = false;
    failed_headers_ = 0;
    hunt_words_ = 0;
  }

  void hunt_word()
  {
    if (!hunting_) return;
    ++hunt_words_;
    check_hunt();
  }

  void check_hunt()
  {
    if (hunt_words_ >= kHuntLimit && !retrain_due_) {
      retrain_due_ = true;
      retrain_reason_ = "2048 words of hunting";
    }
  }

  void failed_header(size_t i)
  {
    hunting_ = true;
    if (++failed_headers_ >= kFailedHeaderLimit && !retrain_due_) {
      retrain_due_ = true;
      retrain_reason_ = "four failed headers ending at word " + std::to_string(i);
    }
  }

  // An IDLE or LINKCTL header ends a hunt but leaves the failed-header count,
  // because it is mostly zeros and can pass with a pair out of place.
  void good_header(size_t i, bool stored)
  {
    // The receiver is retraining here, so it would not see this header. A stream must place a
    // RETRAIN event (or an RX_FAULT) before it to keep the model and the board in step.
    if (retrain_due_) note("header at word " + std::to_string(i) + " follows " + retrain_reason_ + " without a RETRAIN event");
    unsigned failed = failed_headers_;
    clear_link_state();
    if (!stored) failed_headers_ = failed;
  }

  long push_record(uint16_t seq, uint8_t status, bool table)
  {
    Expectation e;
    e.result.seq = seq;
    e.result.status = status;
    records_.push_back(std::move(e));
    in_window_.push_back(0);
    if (status == OK) {
      admitted_.push_back({records_.size() - 1, table});
      if (admitted_.size() > kLaneWindow) admitted_.pop_front();
    }
    return long(records_.size() - 1);
  }

  void drop_last_record()
  {
    records_.pop_back();
    in_window_.pop_back();
    if (!admitted_.empty() && admitted_.back().record == records_.size()) admitted_.pop_back();
    --report_.frames;
  }

  void lane_reset(size_t position)
  {
    for (const Admitted& a : admitted_) {
      in_window_[a.record] = 1;
      if (a.table)
        note("LANE_RESET at word " + std::to_string(position) + " is within " + std::to_string(kLaneWindow) +
             " frames of TABLE seq " + std::to_string(records_[a.record].result.seq) + ", so its bank may be left empty");
    }
  }

  void finish(TuResult& result, const HostHeader& hh, size_t first)
  {
    std::vector<uint16_t> slots = payload_slots(words_, first, hh.length);
    if (hh.type == FT_TABLE) {
      std::vector<uint16_t> data(slots.begin(), slots.begin() + kTableSlots);
      uint32_t sent = uint32_t(slots[kTableSlots]) | (uint32_t(slots[kTableSlots + 1]) << 16);
      Bank& bank = banks_[(hh.h1 >> 39) & 1];
      if (sent != payload_crc(data)) {
        result.status = TABLE_FAIL;
        bank.valid = false;
        return;
      }
      bank.valid = true;
      bank.tag = (hh.h1 >> 40) & 0xFF;
      for (int c = 0; c < kContexts; ++c) {
        bank.table.rate[c][0] = data[2 * c];
        bank.table.rate[c][1] = data[2 * c + 1];
      }
      result.status = TABLE_OK;
      return;
    }

    TuHeader h = tu_header_from_words(hh.h1, hh.h2, hh.seq);
    size_t n = size_t(1) << (h.log2cw + h.log2ch);
    std::vector<uint16_t> data(slots.begin(), slots.begin() + n);
    uint32_t sent = uint32_t(slots[n]) | (uint32_t(slots[n + 1]) << 16);
    ++report_.tus;
    if (sent != payload_crc(data)) {
      result.status = ABORT_LINK;
      return;
    }
    if (!header_valid(h) || !tu_reserved_clear(hh.h1, hh.h2)) {
      result.status = ABORT_HEADER;
      return;
    }
    const Bank* bank = nullptr;
    for (const Bank& b : banks_)
      if (b.valid && b.tag == h.tag) {
        bank = &b;
        break;
      }
    if (!bank) {
      result.status = ABORT_TABLE;
      return;
    }
    std::vector<int16_t> coeffs(data.begin(), data.end());
    report_.coefficients += n;
    result = rdoq(h, coeffs, bank->table);
  }

  void note(const std::string& text) { report_.notes.push_back(text); }

  struct Admitted {
    size_t record;
    bool table;
  };

  std::vector<Word> words_;
  std::vector<Event> events_;
  size_t next_event_ = 0;

  uint16_t expected_ = 0;
  Bank banks_[2];
  std::vector<Expectation> records_;
  std::vector<uint8_t> in_window_;
  std::deque<Admitted> admitted_;

  bool retrain_due_ = false, hunting_ = false;
  std::string retrain_reason_;
  unsigned failed_headers_ = 0;
  uint64_t hunt_words_ = 0;

  TransactReport report_;
};

}

TransactReport transact_stream(const Stream& stream)
{
  return Receiver(stream).run();
}

std::vector<Expectation> transact(const std::vector<HostItem>& stream)
{
  return transact_stream(stream_from_host_items(stream)).records;
}

}
