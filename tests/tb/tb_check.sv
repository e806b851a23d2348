`timescale 1ps/1ps

module tb_check;
  import tb_pkg::*;

  int passed;
  int failed;

  // Records of a model expectation file, in the model's own format
  expected_t   records [$];
  logic [47:0] words [$];

  function automatic void load(string path);
    int file, count, status, lane, total;
    string kind, text;
    logic [15:0] seq;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("ERROR: cannot open %s", path);
      return;
    end
    while ($fscanf(file, " %s", kind) == 1) begin
      if (kind.substr(0, 0) == "#") begin
        void'($fgets(text, file));
        continue;
      end
      if (kind == "R") begin
        expected_t record;
        count = $fscanf(file, " %h %d %d %d", seq, status, lane, total);
        record.seq = seq;
        record.status = status;
        record.may_abort_lane = lane != 0;
        record.first = words.size();
        record.count = total;
        record.alternative = -1;
        records.push_back(record);
      end else begin
        logic [47:0] word;
        count = $fscanf(file, " %h", word);
        if (kind == "A" && records[records.size() - 1].alternative < 0)
          records[records.size() - 1].alternative = words.size();
        words.push_back(word);
      end
    end
    $fclose(file);
  endfunction

  // Expect every record from first on, in order
  function automatic void expect_from(int first);
    expected_q.delete();
    expected_words = words;
    for (int r = first; r < records.size(); r++) expected_q.push_back(records[r]);
  endfunction

  function automatic word_queue_t frame_of(int r);
    word_queue_t frame;
    for (int w = 0; w < records[r].count; w++) frame.push_back(words[records[r].first + w]);
    return frame;
  endfunction

  function automatic void verdict(string name, bit want_errors);
    bit pass;
    pass = want_errors ? case_errors > 0 : case_errors == 0;
    $display("%s %s (%0d errors)", pass ? "PASS" : "FAIL", name, case_errors);
    if (pass) passed++;
    else failed++;
    reset_case_figures();
  endfunction

  // Queue elements are changed through a copy of the word
  function automatic logic [47:0] with_slot(logic [47:0] word, int slot, logic [15:0] value);
    word[16 * (slot % 3) +: 16] = value;
    return word;
  endfunction

  // An OK record with at least this many coefficients
  function automatic int find_ok(int min_subblocks);
    foreach (records[r])
      if (records[r].status == ST_OK &&
          (1 << (int'(words[records[r].first][25:24]) + int'(words[records[r].first][23:22]))) >= min_subblocks)
        return r;
    return -1;
  endfunction

  initial begin
    string path;
    int ok, r;
    word_queue_t frame;
    index_queue_t raster;

    message_limit = 3;
    if (!$value$plusargs("expect_file=%s", path)) path = "tests/cases/streams/ci_smoke.expected";
    load(path);
    ok = find_ok(4);
    if (records.size() < 10 || ok < 0) begin
      $display("FAIL loading %s: %0d records, no OK record with four subblocks", path, records.size());
      $display("0 passed, 1 failed");
      $fatal(1, "no usable records");
    end

    // Every record as expected
    case_name = "clean";
    expect_from(0);
    foreach (records[i]) begin
      frame = frame_of(i);
      on_result(frame, 0);
    end
    if (expected_q.size() != 0 || results_matched != records.size()) tb_error("not every record matched");
    if (results_ok == 0 || levels_checked == 0) tb_error("no OK record recounted");
    verdict($sformatf("clean: %0d records, %0d OK recounted", records.size(), results_ok), 1'b0);

    // Wrong bins field, expected the same way, so only the recount sees it
    case_name = "bins";
    expect_from(ok);
    frame = frame_of(ok);
    begin
      logic [47:0] r1;
      r1 = frame[1];
      r1[42:32] = r1[42:32] + 11'd1;
      frame[1] = r1;
    end
    expected_words[records[ok].first + 1] = frame[1];
    on_result(frame, 0);
    verdict("bins recount catches a wrong bins field", 1'b1);

    // Nonzero level above the last position
    case_name = "last";
    expect_from(ok);
    frame = frame_of(ok);
    begin
      int log2cw, log2ch, last_scan, slot;
      log2cw = int'(frame[0][25:24]) + 2;
      log2ch = int'(frame[0][23:22]) + 2;
      raster = coded_scan(log2cw, log2ch);
      last_scan = -1;
      foreach (raster[p]) if (raster[p] == int'(frame[1][47:43]) * (1 << log2cw) + int'(frame[0][21:17])) last_scan = p;
      if (last_scan + 1 < raster.size()) begin
        slot = raster[last_scan + 1];
        frame[3 + slot / 3] = with_slot(frame[3 + slot / 3], slot, 16'd1);
      end else begin
        slot = raster[last_scan];
        frame[3 + slot / 3] = with_slot(frame[3 + slot / 3], slot, 16'd0);
      end
      for (int w = 0; w < frame.size(); w++) expected_words[records[ok].first + w] = frame[w];
    end
    on_result(frame, 0);
    verdict("last position check catches a level above it", 1'b1);

    // Coded-subblock flag of subblock 0 cleared
    case_name = "flags";
    r = find_ok(32);
    if (r < 0) begin
      tb_error("no OK record with two subblocks");
    end else begin
      int n;
      expect_from(r);
      frame = frame_of(r);
      n = 1 << (int'(frame[0][25:24]) + int'(frame[0][23:22]) + 4);
      frame[3 + n / 3] = with_slot(frame[3 + n / 3], n, frame[3 + n / 3][16 * (n % 3) +: 16] & 16'hFFFE);
      for (int w = 0; w < frame.size(); w++) expected_words[records[r].first + w] = frame[w];
      on_result(frame, 0);
    end
    verdict("flag check catches a cleared subblock-0 flag", 1'b1);

    // Distortion differs from the model
    case_name = "compare";
    expect_from(ok);
    frame = frame_of(ok);
    frame[2] = frame[2] ^ 48'd1;
    on_result(frame, 0);
    verdict("comparison catches a distortion differing in one bit", 1'b1);

    // A record skipped, then repeated
    case_name = "order";
    expect_from(0);
    frame = frame_of(1);
    on_result(frame, 0);
    frame = frame_of(1);
    on_result(frame, 0);
    verdict("order check catches a missing and a repeated record", 1'b1);

    // ABORT_LANE where the model does not allow it
    case_name = "lane";
    expect_from(ok);
    frame = frame_of(ok);
    frame[0] = {frame[0][47:30], 4'(ST_ABORT_LANE), 10'd0, frame[0][15:0]};
    frame[1] = '0;
    frame[2] = '0;
    frame = frame[0:3];
    on_result(frame, 0);
    verdict("comparison rejects ABORT_LANE for a TU outside a lane reset", 1'b1);

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "checker self-test failed");
    $finish;
  end

endmodule
