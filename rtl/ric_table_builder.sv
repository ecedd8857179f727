// The table builder normalizes a finished block's two histograms, bounds its
// coded size and decides whether it goes out coded. For a coded block it
// writes the 64 table entries into the idle bank of every lane's table and
// the header and table words into the block's output bank, then hands the
// block to the lane feeder. Reciprocals come from UNITS sequential dividers,
// as many as the block budget at this LANES needs, and packet jobs leave in
// block order.
module ric_table_builder
  import ric_pkg::*;
#(
  parameter int READS = (LANES >= 4) ? 4 : 2
) (
  input  logic                  clk,
  input  logic                  rst,

  input  logic                  blk_valid,
  output logic                  blk_ready,
  input  logic [15:0]           blk_number,
  input  logic                  blk_restart,
  input  logic [7:0]            blk_commit,
  input  logic [1:0]            blk_mode,

  output logic                  hist_rd_bank,
  output logic                  hist_take,
  output logic                  hist_shift,
  input  logic [9:0]            hist_rd_total,
  input  logic [14:0]           hist_rd_bits,
  input  logic [10*READS-1:0]   hist_rd_count,

  output logic                  tbl_wr_en,
  output logic [6:0]            tbl_wr_addr,
  output logic [63:0]           tbl_wr_data,

  output logic [1:0]            build_en,
  output logic [7:0]            build_addr,
  output logic [63:0]           build_data,
  input  logic                  obuf_release,
  input  logic                  obuf_release_bank,

  output logic                  coded_valid,
  input  logic                  coded_ready,
  output logic                  coded_bank,
  output logic [10:0]           coded_symbols,
  output logic [1:0]            coded_rotation,
  output logic [7:0]            coded_raw_words,
  output logic                  coded_table_done,

  input  logic                  fill_done,
  input  logic                  fill_done_bank,
  input  logic [7:0]            fill_done_words,

  output logic                  job_valid,
  input  logic                  job_ready,
  output logic                  job_coded,
  output logic                  job_bank,
  output logic [15:0]           job_number,
  output logic                  job_restart,
  output logic [7:0]            job_commit,
  output logic [7:0]            job_rans_words,
  output logic [7:0]            job_raw_words
);

  // The block budget, less the cycles before the first reciprocal and a
  // margin for the feeder, sets the number of reciprocal units.
  localparam int GROUPS = 64 / READS;
  localparam int BUDGET = MAX_SYMBOLS / LANES - BLOCK_BEAMS - 16;
  localparam int UNIT_CYCLES = 18;
  localparam int UNIT_SPAN = BUDGET - (20 + 32 / READS) - 24;
  localparam int UNITS_NEEDED = (64 * UNIT_CYCLES + UNIT_SPAN - 1) / UNIT_SPAN;
  localparam int UNITS = (UNITS_NEEDED > UNIT_CYCLES) ? UNIT_CYCLES : UNITS_NEEDED;
  localparam int UNIT_BITS = (UNITS > 1) ? $clog2(UNITS) : 1;
  localparam int GROUP_BITS = $clog2(GROUPS);
  localparam int SLOT_BITS = $clog2(READS);
  localparam int JOBS = 4;
  localparam int TAIL_CYCLES = 7;
  // entry 0 in the low nibble
  localparam logic [63:0] COST_STEP = 64'hFEDC_CBA9_8765_3210;

  typedef enum logic [3:0] {
    S_IDLE,
    S_SETTLE,
    S_DIVIDE,
    S_PASS,
    S_TAIL,
    S_DECIDE,
    S_HEADER,
    S_HANDOFF,
    S_FINISH
  } step_t;

  step_t       step;
  logic [7:0]  cycle;

  // block in work
  logic        bank;
  logic [15:0] number;
  logic        restart;
  logic [7:0]  commit;
  logic [1:0]  mode;
  logic [9:0]  total;
  logic [11:0] total_triple;
  logic [8:0]  raw_words;

  logic [JOBS-1:0] job_queued;
  logic            queue_room;

  assign queue_room = !job_queued[JOBS-1];
  assign blk_ready = step == S_IDLE && queue_room;

  always_ff @(posedge clk) begin
    if (blk_valid && blk_ready) begin
      bank <= blk_number[0];
      number <= blk_number;
      restart <= blk_restart;
      commit <= blk_commit;
      mode <= blk_mode;
    end
    // 512 count bits for the 256 beams, and 63 to round up
    if (hist_take) begin
      total <= hist_rd_total;
      total_triple <= {1'b0, hist_rd_total, 1'b0} + {2'd0, hist_rd_total};
      raw_words <= 9'(({1'b0, hist_rd_bits} + 16'd575) >> 6);
    end
  end

  assign hist_rd_bank = bank;
  assign hist_take = step == S_SETTLE && cycle == 8'd1;
  assign hist_shift = step == S_PASS;

  // R = floor(2^24 / T) two bits a cycle, and (S - 1) mod LANES
  logic [9:0]  divide_rest;
  logic [24:0] divide_quotient;
  logic [2:0]  rotation_rest;
  logic [11:0] rotation_source;
  logic [24:0] ratio;

  assign rotation_source = {total, 1'b0} - 12'd1;
  assign ratio = divide_quotient;

  always_ff @(posedge clk) begin
    logic [11:0] trial;
    logic [12:0] over_one;
    logic [12:0] over_two;
    logic [12:0] over_three;
    logic [3:0]  rotation_trial;
    logic [2:0]  rotation_next;
    if (step == S_SETTLE) begin
      divide_rest <= 10'd0;
      divide_quotient <= 25'd0;
      rotation_rest <= 3'd0;
    end else if (step == S_DIVIDE) begin
      trial = {divide_rest, 1'b0, cycle == 8'd0};
      over_one = {1'b0, trial} - {3'd0, total};
      over_two = {1'b0, trial} - {2'd0, total, 1'b0};
      over_three = {1'b0, trial} - {1'b0, total_triple};
      if (!over_three[12]) begin
        divide_rest <= over_three[9:0];
        divide_quotient <= {divide_quotient[22:0], 2'd3};
      end else if (!over_two[12]) begin
        divide_rest <= over_two[9:0];
        divide_quotient <= {divide_quotient[22:0], 2'd2};
      end else if (!over_one[12]) begin
        divide_rest <= over_one[9:0];
        divide_quotient <= {divide_quotient[22:0], 2'd1};
      end else begin
        divide_rest <= trial[9:0];
        divide_quotient <= {divide_quotient[22:0], 2'd0};
      end
      if (cycle < 8'd6) begin
        rotation_next = rotation_rest;
        for (int i = 0; i < 2; i++) begin
          rotation_trial = {rotation_next, rotation_source[11 - 2 * int'(cycle[2:0]) - i]};
          rotation_next = (rotation_trial >= 4'(LANES)) ? 3'(rotation_trial - 4'(LANES)) : rotation_trial[2:0];
        end
        rotation_rest <= rotation_next;
      end
    end
  end

  // frequency pipeline, stage 0: counts
  logic                          p0_valid;
  logic [GROUP_BITS-1:0]         p0_group;
  logic [READS-1:0][9:0]         p0_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      p0_valid <= 1'b0;
    end else begin
      p0_valid <= hist_shift;
    end
  end

  always_ff @(posedge clk) begin
    p0_group <= cycle[GROUP_BITS-1:0];
    p0_count <= hist_rd_count;
  end

  // stage 1: count times R, and the group's largest count
  logic [READS-1:0][1:0][24:0] scaled;

  for (genvar r = 0; r < READS; r++) begin : scale
    logic [9:0][24:0] rows;

    always_comb begin
      for (int i = 0; i < 10; i++) begin
        rows[i] = p0_count[r][i] ? (ratio << i) : 25'd0;
      end
    end

    ric_carry_save #(
      .ROWS     (10),
      .WIDTH    (25),
      .LEVELS   (5),
      .OUT_ROWS (2)
    ) tree (
      .rows_in  (rows),
      .rows_out (scaled[r])
    );
  end

  logic [9:0]           group_best;
  logic [SLOT_BITS-1:0] group_slot;

  always_comb begin
    logic [9:0]           pair_best [2];
    logic [SLOT_BITS-1:0] pair_slot [2];
    for (int h = 0; h < 2; h++) begin
      pair_best[h] = 10'd0;
      pair_slot[h] = '0;
      for (int i = 2 * h; i < 2 * h + 2; i++) begin
        if (i < READS && p0_count[i % READS] > pair_best[h]) begin
          pair_best[h] = p0_count[i % READS];
          pair_slot[h] = SLOT_BITS'(i);
        end
      end
    end
    if (pair_best[1] > pair_best[0]) begin
      group_best = pair_best[1];
      group_slot = pair_slot[1];
    end else begin
      group_best = pair_best[0];
      group_slot = pair_slot[0];
    end
  end

  logic                          p1_valid;
  logic [GROUP_BITS-1:0]         p1_group;
  logic [READS-1:0][9:0]         p1_count;
  logic [READS-1:0][1:0][24:0]   p1_scaled;
  logic [9:0]                    p1_best;
  logic [SLOT_BITS-1:0]          p1_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      p1_valid <= 1'b0;
    end else begin
      p1_valid <= p0_valid;
    end
  end

  always_ff @(posedge clk) begin
    p1_group <= p0_group;
    p1_count <= p0_count;
    p1_scaled <= scaled;
    p1_best <= group_best;
    p1_slot <= group_slot;
  end

  // stage 2: frequencies
  logic [READS-1:0][12:0] freq_new;

  always_comb begin
    logic [12:0]      product;
    logic [1:0][24:0] rows;
    for (int r = 0; r < READS; r++) begin
      rows = p1_scaled[r];
      product = 13'((rows[0] + rows[1]) >> 12);
      if (p1_count[r] == 10'd0) begin
        freq_new[r] = 13'd0;
      end else if (product == 13'd0) begin
        freq_new[r] = 13'd1;
      end else begin
        freq_new[r] = product;
      end
    end
  end

  logic                          p2_valid;
  logic [GROUP_BITS-1:0]         p2_group;
  logic [READS-1:0][9:0]         p2_count;
  logic [READS-1:0][12:0]        p2_freq;
  logic [9:0]                    p2_best;
  logic [SLOT_BITS-1:0]          p2_slot;
  logic                          p2_alphabet;

  assign p2_alphabet = p2_group >= GROUP_BITS'(GROUPS / 2);

  always_ff @(posedge clk) begin
    if (rst) begin
      p2_valid <= 1'b0;
    end else begin
      p2_valid <= p1_valid;
    end
  end

  always_ff @(posedge clk) begin
    p2_group <= p1_group;
    p2_count <= p1_count;
    p2_freq <= freq_new;
    p2_best <= p1_best;
    p2_slot <= p1_slot;
  end

  // stage 3: store, sums, largest count, and the cost of each frequency
  logic [12:0] freqs [64];
  logic [13:0] freq_sum [2];
  logic [9:0]  best_count [2];
  logic [5:0]  best_entry [2];
  logic [12:0] best_freq [2];
  logic [17:0] best_term [2];
  logic [12:0] adjusted [2];
  logic [1:0]  alphabet_ready;
  logic        adjust_due;
  logic        adjust_alphabet;
  logic [12:0] adjust_freq;
  logic        correct_now;
  logic        correct_alphabet;
  logic [13:0] group_sum;

  always_comb begin
    group_sum = 14'd0;
    for (int r = 0; r < READS; r++) begin
      group_sum = group_sum + {1'b0, p2_freq[r]};
    end
  end

  assign adjust_freq = 13'(best_freq[adjust_alphabet] + 14'd4096 - freq_sum[adjust_alphabet]);

  always_ff @(posedge clk) begin
    if (rst) begin
      adjust_due <= 1'b0;
    end else begin
      adjust_due <= p2_valid && (p2_group == GROUP_BITS'(GROUPS / 2 - 1) || p2_group == GROUP_BITS'(GROUPS - 1));
    end
  end

  always_ff @(posedge clk) begin
    adjust_alphabet <= p2_alphabet;
    if (step == S_DIVIDE) begin
      for (int a = 0; a < 2; a++) begin
        freq_sum[a] <= 14'd0;
        best_count[a] <= 10'd0;
        best_entry[a] <= 6'(32 * a);
        best_freq[a] <= 13'd0;
      end
      alphabet_ready <= 2'b00;
    end else begin
      if (p2_valid) begin
        for (int r = 0; r < READS; r++) begin
          freqs[READS * int'(p2_group) + r] <= p2_freq[r];
        end
        freq_sum[p2_alphabet] <= freq_sum[p2_alphabet] + group_sum;
        if (p2_best > best_count[p2_alphabet]) begin
          best_count[p2_alphabet] <= p2_best;
          best_entry[p2_alphabet] <= 6'(READS * int'(p2_group)) + 6'(p2_slot);
          best_freq[p2_alphabet] <= p2_freq[p2_slot];
        end
      end
      if (adjust_due) begin
        if (total != 10'd0) begin
          freqs[best_entry[adjust_alphabet]] <= adjust_freq;
        end
        adjusted[adjust_alphabet] <= adjust_freq;
        alphabet_ready[adjust_alphabet] <= 1'b1;
      end
    end
  end

  // cost of a frequency in sixteenths of a bit
  function automatic logic [7:0] cost_of(input logic [12:0] freq);
    logic [3:0]  exponent;
    logic [3:0]  mantissa;
    exponent = 4'd0;
    for (int i = 0; i < 13; i++) begin
      if (freq[i]) begin
        exponent = 4'(i);
      end
    end
    mantissa = 4'((freq << (4'd12 - exponent)) >> 8);
    return 8'd194 - {exponent, 4'd0} - {4'd0, COST_STEP[{mantissa, 2'b00} +: 4]};
  endfunction

  logic                          p3_valid;
  logic                          p3_correct;
  logic                          p3_alphabet;
  logic [GROUP_BITS-1:0]         p3_group;
  logic [READS-1:0][9:0]         p3_count;
  logic [READS-1:0][7:0]         p3_cost;

  assign correct_now = step == S_TAIL && (cycle == 8'd3 || cycle == 8'd4);
  assign correct_alphabet = cycle == 8'd4;

  always_ff @(posedge clk) begin
    if (rst) begin
      p3_valid <= 1'b0;
    end else begin
      p3_valid <= p2_valid || correct_now;
    end
  end

  always_ff @(posedge clk) begin
    p3_correct <= correct_now;
    p3_group <= p2_group;
    if (correct_now) begin
      p3_alphabet <= correct_alphabet;
      for (int r = 0; r < READS; r++) begin
        p3_count[r] <= (r == 0) ? best_count[correct_alphabet] : 10'd0;
        p3_cost[r] <= cost_of(adjusted[correct_alphabet]);
      end
    end else begin
      p3_alphabet <= p2_alphabet;
      for (int r = 0; r < READS; r++) begin
        p3_count[r] <= p2_count[r];
        p3_cost[r] <= cost_of(p2_freq[r]);
      end
    end
  end

  // stage 4: count times cost
  logic [READS-1:0][1:0][17:0] weighed;

  for (genvar r = 0; r < READS; r++) begin : weigh
    logic [7:0][17:0] rows;

    always_comb begin
      for (int i = 0; i < 8; i++) begin
        rows[i] = p3_cost[r][i] ? ({8'd0, p3_count[r]} << i) : 18'd0;
      end
    end

    ric_carry_save #(
      .ROWS     (8),
      .WIDTH    (18),
      .LEVELS   (4),
      .OUT_ROWS (2)
    ) tree (
      .rows_in  (rows),
      .rows_out (weighed[r])
    );
  end

  logic                          p4_valid;
  logic                          p4_correct;
  logic                          p4_alphabet;
  logic [GROUP_BITS-1:0]         p4_group;
  logic [READS-1:0][1:0][17:0]   p4_weighed;

  always_ff @(posedge clk) begin
    if (rst) begin
      p4_valid <= 1'b0;
    end else begin
      p4_valid <= p3_valid;
    end
  end

  always_ff @(posedge clk) begin
    p4_correct <= p3_correct;
    p4_alphabet <= p3_alphabet;
    p4_group <= p3_group;
    p4_weighed <= weighed;
  end

  // stage 5: bound accumulation
  // A correction swaps the term of the largest count for the one of its
  // adjusted frequency.
  logic [READS-1:0][17:0] terms;
  logic [19:0]            term_sum;
  logic [19:0]            bound_sum;

  always_comb begin
    logic [1:0][17:0] weights;
    term_sum = 20'd0;
    for (int r = 0; r < READS; r++) begin
      weights = p4_weighed[r];
      terms[r] = weights[0] + weights[1];
      term_sum = term_sum + {2'd0, terms[r]};
    end
  end

  always_ff @(posedge clk) begin
    if (step == S_DIVIDE) begin
      bound_sum <= 20'd0;
      best_term[0] <= 18'd0;
      best_term[1] <= 18'd0;
    end else if (p4_valid) begin
      if (p4_correct) begin
        bound_sum <= bound_sum + term_sum - {2'd0, best_term[p4_alphabet]};
      end else begin
        bound_sum <= bound_sum + term_sum;
        for (int r = 0; r < READS; r++) begin
          if (6'(READS * int'(p4_group) + r) == best_entry[p4_alphabet]) begin
            best_term[p4_alphabet] <= terms[r];
          end
        end
      end
    end
  end

  // fit decision
  logic [11:0] bound;
  logic [9:0]  rans_words;
  logic        fits;

  assign bound = bound_sum[19:8];
  assign rans_words = 10'((13'(bound) + 13'(12 * LANES) + 13'd3) >> 2);
  assign fits = mode == 2'd0 && {1'b0, rans_words} + {2'd0, raw_words} <= 11'(PAYLOAD_LIMIT);

  // control
  logic stream_busy;
  logic header_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      step <= S_IDLE;
      cycle <= 8'd0;
    end else begin
      cycle <= cycle + 8'd1;
      case (step)
        S_IDLE: begin
          cycle <= 8'd0;
          if (blk_valid && blk_ready) begin
            step <= S_SETTLE;
          end
        end
        S_SETTLE: begin
          if (cycle == 8'd1) begin
            step <= S_DIVIDE;
            cycle <= 8'd0;
          end
        end
        S_DIVIDE: begin
          if (cycle == 8'd12) begin
            step <= S_PASS;
            cycle <= 8'd0;
          end
        end
        S_PASS: begin
          if (cycle == 8'(GROUPS - 1)) begin
            step <= S_TAIL;
            cycle <= 8'd0;
          end
        end
        S_TAIL: begin
          if (cycle == 8'(TAIL_CYCLES - 1)) begin
            step <= S_DECIDE;
          end
        end
        S_DECIDE: begin
          step <= step_t'(fits ? S_HEADER : S_IDLE);
          cycle <= 8'd0;
        end
        S_HEADER: begin
          if (header_done) begin
            step <= S_HANDOFF;
          end
        end
        S_HANDOFF: begin
          if (coded_ready) begin
            step <= S_FINISH;
          end
        end
        default: begin
          if (!stream_busy) begin
            step <= S_IDLE;
          end
        end
      endcase
    end
  end

  // entry stream: words of four frequencies, queued two deep
  logic [4:0]        load_word;
  logic [1:0]        queued;
  logic [3:0][12:0]  queue_word [2];
  logic [3:0]        scan_word;
  logic [1:0]        scan_slot;
  logic              scanning;
  logic [12:0]       scan_freq;
  logic              load_now;
  logic              advance_now;
  logic              issue_now;
  logic              pop_now;
  logic [UNIT_BITS-1:0] next_unit;
  logic [UNITS-1:0]  unit_busy;
  logic [3:0]        word_select;
  logic [3:0][12:0]  word_read;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      word_read[j] = freqs[4 * int'(word_select) + j];
    end
  end

  assign load_now = scanning && load_word < 5'd16 && (queued < 2'd2) && alphabet_ready[load_word[3]];
  assign scan_freq = queue_word[0][scan_slot];
  assign issue_now = scanning && queued != 2'd0 && scan_freq != 13'd0 && !unit_busy[next_unit];
  assign advance_now = scanning && queued != 2'd0 && (scan_freq == 13'd0 || !unit_busy[next_unit]);
  assign pop_now = advance_now && scan_slot == 2'd3;

  always_ff @(posedge clk) begin
    if (rst) begin
      scanning <= 1'b0;
    end else if (step == S_DIVIDE) begin
      scanning <= 1'b1;
    end else if (step == S_DECIDE && !fits) begin
      scanning <= 1'b0;
    end else if (advance_now && scan_word == 4'd15 && scan_slot == 2'd3) begin
      scanning <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (step == S_DIVIDE) begin
      load_word <= 5'd0;
      queued <= 2'd0;
      scan_word <= 4'd0;
      scan_slot <= 2'd0;
      next_unit <= '0;
    end else begin
      if (load_now) begin
        load_word <= load_word + 5'd1;
      end
      if (pop_now) begin
        queue_word[0] <= queue_word[1];
        scan_word <= scan_word + 4'd1;
      end
      if (load_now) begin
        queue_word[(queued == 2'd1 && !pop_now) ? 1 : 0] <= word_read;
      end
      queued <= queued + 2'(load_now) - 2'(pop_now);
      if (advance_now) begin
        scan_slot <= scan_slot + 2'd1;
      end
      if (issue_now) begin
        next_unit <= (next_unit == UNIT_BITS'(UNITS - 1)) ? '0 : next_unit + 1'b1;
      end
    end
  end

  // reciprocal units
  // Each forms ceil(2^44 / d), d = f << (12 - sh), as the quotient of
  // 2^44 + d - 1 by restoring division two bits a cycle. The top quotient bit
  // is always 1, so the division starts from the remainder 2^12 - d, and an
  // issued entry spends one cycle here while d and 3 d are formed.
  logic                    prep_valid;
  logic [UNIT_BITS-1:0]    prep_unit;
  logic [12:0]             prep_freq;
  logic [5:0]              prep_entry;
  logic [3:0]              prep_shift;
  logic [12:0]             prep_divisor;
  logic [14:0]             prep_triple;

  always_ff @(posedge clk) begin
    if (rst) begin
      prep_valid <= 1'b0;
    end else begin
      prep_valid <= issue_now;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_now) begin
      prep_unit <= next_unit;
      prep_freq <= scan_freq;
      prep_entry <= {scan_word, scan_slot};
    end
  end

  always_comb begin
    logic [11:0] below;
    below = 12'(prep_freq - 13'd1);
    prep_shift = 4'd0;
    for (int i = 0; i < 12; i++) begin
      if (below[i]) begin
        prep_shift = 4'(i + 1);
      end
    end
    prep_divisor = prep_freq << (4'd12 - prep_shift);
    prep_triple = ({1'b0, prep_freq, 1'b0} + {2'd0, prep_freq}) << (4'd12 - prep_shift);
  end

  logic [UNITS-1:0]        unit_done;
  logic [4:0]              unit_count [UNITS];
  logic [12:0]             unit_rest [UNITS];
  logic [31:0]             unit_quotient [UNITS];
  logic [12:0]             unit_divisor [UNITS];
  logic [14:0]             unit_triple [UNITS];
  logic [11:0]             unit_low [UNITS];
  logic [5:0]              unit_entry [UNITS];
  logic [12:0]             unit_freq [UNITS];

  always_comb begin
    for (int u = 0; u < UNITS; u++) begin
      unit_done[u] = unit_busy[u] && unit_count[u] == 5'd16;
    end
  end

  always_ff @(posedge clk) begin
    for (int u = 0; u < UNITS; u++) begin
      if (rst) begin
        unit_busy[u] <= 1'b0;
      end else if (issue_now && next_unit == UNIT_BITS'(u)) begin
        unit_busy[u] <= 1'b1;
      end else if (unit_done[u]) begin
        unit_busy[u] <= 1'b0;
      end
    end
  end

  // a reserved unit waits with its count at 31 until it loads
  always_ff @(posedge clk) begin
    logic [14:0] trial;
    logic [15:0] over_one;
    logic [15:0] over_two;
    logic [15:0] over_three;
    for (int u = 0; u < UNITS; u++) begin
      if (issue_now && next_unit == UNIT_BITS'(u)) begin
        unit_count[u] <= 5'd31;
      end else if (prep_valid && prep_unit == UNIT_BITS'(u)) begin
        unit_count[u] <= 5'd0;
        unit_rest[u] <= 13'd4096 - prep_divisor;
        unit_quotient[u] <= 32'd0;
        unit_divisor[u] <= prep_divisor;
        unit_triple[u] <= prep_triple;
        unit_low[u] <= 12'(prep_divisor - 13'd1);
        unit_entry[u] <= prep_entry;
        unit_freq[u] <= prep_freq;
      end else if (unit_busy[u] && unit_count[u] < 5'd16) begin
        trial = {unit_rest[u], (unit_count[u] >= 5'd10) ? unit_low[u][11:10] : 2'd0};
        over_one = {1'b0, trial} - {3'd0, unit_divisor[u]};
        over_two = {1'b0, trial} - {2'd0, unit_divisor[u], 1'b0};
        over_three = {1'b0, trial} - {1'b0, unit_triple[u]};
        if (!over_three[15]) begin
          unit_rest[u] <= over_three[12:0];
          unit_quotient[u] <= {unit_quotient[u][29:0], 2'd3};
        end else if (!over_two[15]) begin
          unit_rest[u] <= over_two[12:0];
          unit_quotient[u] <= {unit_quotient[u][29:0], 2'd2};
        end else if (!over_one[15]) begin
          unit_rest[u] <= over_one[12:0];
          unit_quotient[u] <= {unit_quotient[u][29:0], 2'd1};
        end else begin
          unit_rest[u] <= trial[12:0];
          unit_quotient[u] <= {unit_quotient[u][29:0], 2'd0};
        end
        unit_count[u] <= unit_count[u] + 5'd1;
        if (unit_count[u] >= 5'd10) begin
          unit_low[u] <= {unit_low[u][9:0], 2'd0};
        end
      end
    end
  end

  // table write
  // Units finish one a cycle at most and in entry order, so the cumulative
  // frequency is summed here.
  logic        table_write;
  logic [6:0]  table_address;
  logic [63:0] table_data;
  logic [12:0] done_freq;
  logic [5:0]  done_entry;
  logic [32:0] done_quotient;
  logic [3:0]  done_shift;
  logic [11:0] done_cum;
  logic [11:0] write_cum;
  logic        write_alphabet;

  always_comb begin
    logic [11:0] below;
    table_write = 1'b0;
    done_freq = 13'd0;
    done_entry = 6'd0;
    done_quotient = 33'd0;
    for (int u = 0; u < UNITS; u++) begin
      if (unit_done[u]) begin
        table_write = 1'b1;
        done_freq = unit_freq[u];
        done_entry = unit_entry[u];
        done_quotient = {1'b1, unit_quotient[u]};
      end
    end
    below = 12'(done_freq - 13'd1);
    done_shift = 4'd0;
    for (int i = 0; i < 12; i++) begin
      if (below[i]) begin
        done_shift = 4'(i + 1);
      end
    end
    done_cum = (done_entry[5] != write_alphabet) ? 12'd0 : write_cum;
    table_address = {bank, done_entry};
    table_data = {2'd0, done_shift, done_quotient, done_cum, done_freq};
  end

  always_ff @(posedge clk) begin
    if (step == S_DIVIDE) begin
      write_cum <= 12'd0;
      write_alphabet <= 1'b0;
    end else if (table_write) begin
      write_cum <= done_cum + done_freq[11:0];
      write_alphabet <= done_entry[5];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tbl_wr_en <= 1'b0;
    end else begin
      tbl_wr_en <= table_write;
    end
  end

  always_ff @(posedge clk) begin
    tbl_wr_addr <= table_address;
    tbl_wr_data <= table_data;
  end

  assign stream_busy = scanning || prep_valid || unit_busy != '0 || tbl_wr_en;

  // header and table words, once the output bank is free
  logic [1:0]  obuf_busy;
  logic [4:0]  header_word;
  logic        header_write;
  logic [63:0] header_data;
  logic [63:0] table_word;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      table_word[16*j +: 16] = {3'd0, word_read[j]};
    end
  end

  assign word_select = load_now ? load_word[3:0] : 4'(header_word - 5'd1);
  assign header_write = step == S_HEADER && !header_done && (header_word == 5'd0 ? !obuf_busy[bank] : !load_now);
  assign header_data = {24'd0, number, commit, 7'd0, restart, KIND_CODED};

  always_ff @(posedge clk) begin
    if (step == S_DECIDE) begin
      header_word <= 5'd0;
      header_done <= 1'b0;
    end else if (header_write) begin
      header_word <= header_word + 5'd1;
      header_done <= header_word == 5'd16;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (rst) begin
        obuf_busy[b] <= 1'b0;
      end else if (header_write && header_word == 5'd0 && bank == b[0]) begin
        obuf_busy[b] <= 1'b1;
      end else if (obuf_release && obuf_release_bank == b[0]) begin
        obuf_busy[b] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      build_en <= 2'b00;
    end else begin
      build_en <= {header_write && bank, header_write && !bank};
    end
  end

  always_ff @(posedge clk) begin
    build_addr <= (header_word == 5'd0) ? 8'd0 : {3'd0, header_word} + 8'd1;
    build_data <= (header_word == 5'd0) ? header_data : table_word;
  end

  // hand-off to the lane feeder
  logic table_wait;

  assign coded_valid = step == S_HANDOFF;
  assign coded_bank = bank;
  assign coded_symbols = {total, 1'b0};
  assign coded_rotation = rotation_rest[1:0];
  assign coded_raw_words = raw_words[7:0];
  assign coded_table_done = !table_wait;

  always_ff @(posedge clk) begin
    if (rst) begin
      table_wait <= 1'b0;
    end else if (coded_valid && coded_ready) begin
      table_wait <= stream_busy;
    end else if (!stream_busy) begin
      table_wait <= 1'b0;
    end
  end

  // packet jobs in block order
  logic [JOBS-1:0]  job_is_coded;
  logic [15:0]      job_numbers [JOBS];
  logic [JOBS-1:0]  job_restarts;
  logic [7:0]       job_commits [JOBS];
  logic [7:0]       job_raws [JOBS];
  logic [1:0]       filled;
  logic [7:0]       filled_words [2];
  logic             job_push;
  logic             job_pop;

  assign job_push = step == S_DECIDE;
  assign job_pop = job_valid && job_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      job_queued <= '0;
    end else if (job_push && !job_pop) begin
      job_queued <= {job_queued[JOBS-2:0], 1'b1};
    end else if (job_pop && !job_push) begin
      job_queued <= {1'b0, job_queued[JOBS-1:1]};
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < JOBS; j++) begin
      if (job_push && (job_pop ? (j == JOBS - 1 || !job_queued[(j + 1) % JOBS]) && job_queued[j] : !job_queued[j] && (j == 0 || job_queued[(j + JOBS - 1) % JOBS]))) begin
        job_is_coded[j] <= fits;
        job_numbers[j] <= number;
        job_restarts[j] <= restart;
        job_commits[j] <= commit;
        job_raws[j] <= fits ? raw_words[7:0] : 8'd0;
      end else if (job_pop && j < JOBS - 1) begin
        job_is_coded[j] <= job_is_coded[(j + 1) % JOBS];
        job_numbers[j] <= job_numbers[(j + 1) % JOBS];
        job_restarts[j] <= job_restarts[(j + 1) % JOBS];
        job_commits[j] <= job_commits[(j + 1) % JOBS];
        job_raws[j] <= job_raws[(j + 1) % JOBS];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (rst) begin
        filled[b] <= 1'b0;
      end else if (fill_done && fill_done_bank == b[0]) begin
        filled[b] <= 1'b1;
      end else if (job_pop && job_coded && job_bank == b[0]) begin
        filled[b] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fill_done) begin
      filled_words[fill_done_bank] <= fill_done_words;
    end
  end

  assign job_coded = job_is_coded[0];
  assign job_bank = job_numbers[0][0];
  assign job_number = job_numbers[0];
  assign job_restart = job_restarts[0];
  assign job_commit = job_commits[0];
  assign job_raw_words = job_raws[0];
  assign job_rans_words = job_coded ? filled_words[job_bank] : 8'd0;
  assign job_valid = job_queued[0] && (!job_coded || filled[job_bank]);

  // checks
  always_ff @(posedge clk) begin
    if (!rst) begin
      one_result: assert ($countones(unit_done) <= 1);
      job_room: assert (!(job_push && job_queued[JOBS-1] && !job_pop));
    end
  end

endmodule
