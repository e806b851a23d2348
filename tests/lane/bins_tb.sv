// Remainder-length tables of the front end against the length functions, for every value of v.
module bins_tb;
  import lane_pkg::*;

  initial begin
    bins_table_t tables [2];
    int          failed;
    int          words [2];

    tables[0] = bins_table(0);
    tables[1] = bins_table(1);
`ifdef BINS_PLANT
    // one bit of the word that v = 1000 reads
    tables[1][36 * int'(bins_addr(15'd1000)) + 7] ^= 1'b1;
`endif

    failed = 0;
    for (int plus = 0; plus < 2; plus++) begin
      for (int v = 0; v < 32768; v++) begin
        logic [35:0] got, want;
        got  = tables[plus][36 * int'(bins_addr(15'(v))) +: 36];
        want = {bins_step(15'(v)), bins_all(15'(v), plus)};
        if (got !== want) begin
          if (failed < 10) $display("FAIL table %0d, v = %0d: word %h, functions %h", plus, v, got, want);
          failed++;
        end
      end
    end

    // TABLE USE
    // Values below 64 have words of their own, and the rest share words by
    // class, so the count of distinct addresses is printed as a check on
    // the address function.
    for (int plus = 0; plus < 2; plus++) begin
      bit used [512];
      words[plus] = 0;
      for (int v = 0; v < 32768; v++) used[bins_addr(15'(v))] = 1'b1;
      for (int a = 0; a < 512; a++) if (used[a]) words[plus]++;
    end

    $display("%0d values of v in two tables, %0d words addressed, %0d mismatches", 32768, words[0], failed);
    if (failed == 0) $display("1 passed, 0 failed");
    else $display("0 passed, 1 failed");
    $finish;
  end

endmodule
