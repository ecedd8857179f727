// ric and its gate netlist side by side under one random stimulus

module lockstep_tb;

  localparam int BEAMS = 128;
  localparam realtime DRIVE_DELAY = 0.1;

  // register map
  localparam logic [7:0] ADDRESS_CONTROL = 8'h08;
  localparam logic [7:0] ADDRESS_STATUS = 8'h0C;
  localparam logic [7:0] ADDRESS_NEXT_WINDOW = 8'h10;
  localparam logic [7:0] ADDRESS_NEXT_MODE = 8'h14;
  localparam logic [7:0] ADDRESS_COLUMNS = 8'h30;

  // run settings
  int seed = 1;
  int columns = 64;
  int core_reset_midway = 0;
  int ring_reset_midway = 0;
  longint idle_limit = 10000;
  longint cycle_limit = 64'd20_000_000;

  // ports
  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_ring_n = 1'b0;

  logic ret_valid = 1'b0;
  logic ret_first = 1'b0;
  logic [1:0] ret_count = '0;
  logic [47:0] ret_range = '0;
  logic [23:0] ret_intensity = '0;
  logic pkt_ready = 1'b0;
  logic ring_in_valid = 1'b0;
  logic ring_in_first = 1'b0;
  logic [7:0] ring_in_data = '0;
  logic ring_out_ready = 1'b0;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [7:0] scan_in = '0;

  logic rtl_ret_ready;
  logic rtl_pkt_valid;
  logic [63:0] rtl_pkt_data;
  logic rtl_pkt_last;
  logic rtl_ring_in_ready;
  logic rtl_ring_out_valid;
  logic rtl_ring_out_first;
  logic [7:0] rtl_ring_out_data;
  logic [7:0] rtl_scan_out;

  logic gate_ret_ready;
  logic gate_pkt_valid;
  logic [63:0] gate_pkt_data;
  logic gate_pkt_last;
  logic gate_ring_in_ready;
  logic gate_ring_out_valid;
  logic gate_ring_out_first;
  logic [7:0] gate_ring_out_data;
  logic [7:0] gate_scan_out;

  ric rtl (
    .clk_core(clk_core),
    .clk_ring(clk_ring),
    .rst_core_n(rst_core_n),
    .rst_ring_n(rst_ring_n),
    .ret_valid(ret_valid),
    .ret_ready(rtl_ret_ready),
    .ret_first(ret_first),
    .ret_count(ret_count),
    .ret_range(ret_range),
    .ret_intensity(ret_intensity),
    .pkt_valid(rtl_pkt_valid),
    .pkt_ready(pkt_ready),
    .pkt_data(rtl_pkt_data),
    .pkt_last(rtl_pkt_last),
    .ring_in_valid(ring_in_valid),
    .ring_in_ready(rtl_ring_in_ready),
    .ring_in_first(ring_in_first),
    .ring_in_data(ring_in_data),
    .ring_out_valid(rtl_ring_out_valid),
    .ring_out_ready(ring_out_ready),
    .ring_out_first(rtl_ring_out_first),
    .ring_out_data(rtl_ring_out_data),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(rtl_scan_out)
  );

  ric_netlist gates (
    .clk_core(clk_core),
    .clk_ring(clk_ring),
    .rst_core_n(rst_core_n),
    .rst_ring_n(rst_ring_n),
    .ret_valid(ret_valid),
    .ret_ready(gate_ret_ready),
    .ret_first(ret_first),
    .ret_count(ret_count),
    .ret_range(ret_range),
    .ret_intensity(ret_intensity),
    .pkt_valid(gate_pkt_valid),
    .pkt_ready(pkt_ready),
    .pkt_data(gate_pkt_data),
    .pkt_last(gate_pkt_last),
    .ring_in_valid(ring_in_valid),
    .ring_in_ready(gate_ring_in_ready),
    .ring_in_first(ring_in_first),
    .ring_in_data(ring_in_data),
    .ring_out_valid(gate_ring_out_valid),
    .ring_out_ready(ring_out_ready),
    .ring_out_first(gate_ring_out_first),
    .ring_out_data(gate_ring_out_data),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(gate_scan_out)
  );

  // clocks, the ring's edges clear of the core's
  initial forever #0.625 clk_core = !clk_core;

  initial begin
    #3.3;
    forever #5 clk_ring = !clk_ring;
  end

  // random sources, one a domain
  longint unsigned core_random_state;
  longint unsigned ring_random_state;

  function automatic longint unsigned scramble(input longint unsigned value);
    value ^= value << 13;
    value ^= value >> 7;
    value ^= value << 17;
    return value;
  endfunction

  function automatic int unsigned core_draw(input int unsigned limit);
    core_random_state = scramble(core_random_state);
    return int'((core_random_state >> 16) % longint'(limit));
  endfunction

  function automatic int unsigned ring_draw(input int unsigned limit);
    ring_random_state = scramble(ring_random_state);
    return int'((ring_random_state >> 16) % longint'(limit));
  endfunction

  // figures
  longint core_cycles = 0;
  longint ring_cycles = 0;
  longint comparisons = 0;
  int beams_taken = 0;
  int columns_started = 0;
  int columns_done = 0;
  int words_taken = 0;
  int packets = 0;
  int coded = 0;
  int uncoded = 0;
  int restarts = 0;
  int frames_sent = 0;
  int frames_received = 0;

  // comparison

  task automatic differ(input string port, input logic [63:0] reference, input logic [63:0] gate);
    $display("LOCKSTEP-SIM FAIL seed %0d: %s differs at %0.3f ns (clk_core cycle %0d, clk_ring cycle %0d): rtl %0h, netlist %0h",
             seed, port, $realtime, core_cycles, ring_cycles, reference, gate);
    $finish;
  endtask

  always @(posedge clk_core or negedge clk_core or posedge clk_ring or negedge clk_ring) begin
    comparisons++;
    if (gate_ret_ready !== rtl_ret_ready) differ("ret_ready", 64'(rtl_ret_ready), 64'(gate_ret_ready));
    if (gate_pkt_valid !== rtl_pkt_valid) differ("pkt_valid", 64'(rtl_pkt_valid), 64'(gate_pkt_valid));
    if (gate_pkt_data !== rtl_pkt_data) differ("pkt_data", rtl_pkt_data, gate_pkt_data);
    if (gate_pkt_last !== rtl_pkt_last) differ("pkt_last", 64'(rtl_pkt_last), 64'(gate_pkt_last));
    if (gate_ring_in_ready !== rtl_ring_in_ready) differ("ring_in_ready", 64'(rtl_ring_in_ready), 64'(gate_ring_in_ready));
    if (gate_ring_out_valid !== rtl_ring_out_valid) differ("ring_out_valid", 64'(rtl_ring_out_valid), 64'(gate_ring_out_valid));
    if (gate_ring_out_first !== rtl_ring_out_first) differ("ring_out_first", 64'(rtl_ring_out_first), 64'(gate_ring_out_first));
    if (gate_ring_out_data !== rtl_ring_out_data) differ("ring_out_data", 64'(rtl_ring_out_data), 64'(gate_ring_out_data));
  end

  // resets
  bit core_reset_done = 1'b0;
  bit ring_reset_done = 1'b0;
  bit core_dropped = 1'b0;
  bit ring_dropped = 1'b0;

  initial begin
    repeat (24) @(posedge clk_core);
    #DRIVE_DELAY;
    rst_core_n = 1'b1;
  end

  initial begin
    repeat (20) @(posedge clk_ring);
    #DRIVE_DELAY;
    rst_ring_n = 1'b1;
  end

  // beams
  int position = 0;
  int scene = 0;
  int gap_percent = 10;
  int framing_permille = 0;
  logic [15:0] surface [BEAMS][3];
  logic [7:0] brightness [BEAMS][3];
  logic [1:0] returns [BEAMS];

  task automatic next_beam();
    logic [1:0] count;
    logic [15:0] range;
    logic [7:0] intensity;
    bit stray;

    // a column cut short, or a beam outside any column
    stray = 1'b0;
    if (framing_permille > 0 && core_draw(1000) < framing_permille) begin
      if (position != 0) position = 0;
      else stray = 1'b1;
    end

    // one scene a block, mostly
    if (position == 0 && !stray) begin
      columns_started++;
      if (columns_started % 2 == 1 || core_draw(8) == 0) scene = core_draw(100) < 70 ? 0 : (core_draw(2) == 0 ? 1 : 2);
    end

    // smooth surfaces drift slowly, noise and sparse columns do not
    case (scene)
      0: count = (core_draw(10) == 0) ? 2'(core_draw(4)) : returns[position];
      1: count = (core_draw(4) == 0) ? 2'(core_draw(4)) : 2'd3;
      default: count = (core_draw(4) == 0) ? 2'd1 : 2'd0;
    endcase
    returns[position] = count;

    ret_first = position == 0 && !stray;
    ret_count = count;
    for (int k = 0; k < 3; k++) begin
      if (scene == 0) begin
        range = surface[position][k] + 16'(core_draw(9)) - 16'd4;
        intensity = brightness[position][k] + 8'(core_draw(5)) - 8'd2;
      end else begin
        range = 16'(core_draw(65536));
        intensity = 8'(core_draw(256));
      end
      surface[position][k] = range;
      brightness[position][k] = intensity;
      ret_range[16*k +: 16] = range;
      ret_intensity[8*k +: 8] = intensity;
    end

    if (!stray) begin
      if (position == BEAMS - 1) columns_done++;
      position = (position == BEAMS - 1) ? 0 : position + 1;
    end
  endtask

  task automatic idle_beam();
    ret_first = 1'(core_draw(2));
    ret_count = 2'(core_draw(4));
    ret_range = {16'(core_draw(65536)), 16'(core_draw(65536)), 16'(core_draw(65536))};
    ret_intensity = 24'(core_draw(1 << 24));
  endtask

  // packets
  int packet_words = 0;
  int ready_percent = 100;
  int ready_phase_left = 0;
  longint last_activity = 0;

  function automatic void packet_word(input logic [63:0] data, input logic last);
    if (packet_words == 0) begin
      case (data[7:0])
        8'hC1: coded++;
        8'hC2: uncoded++;
        8'hC3: restarts++;
        default: ;
      endcase
    end
    packet_words++;
    words_taken++;
    if (last) begin
      packets++;
      packet_words = 0;
    end
  endfunction

  // core domain stimulus
  always @(posedge clk_core) begin
    bit beam_taken;
    bit word_taken;
    bit offering;

    core_cycles++;
    beam_taken = ret_valid && rtl_ret_ready;
    word_taken = rtl_pkt_valid && pkt_ready;
    if (beam_taken) begin
      beams_taken++;
      last_activity = core_cycles;
    end
    if (word_taken) begin
      packet_word(rtl_pkt_data, rtl_pkt_last);
      last_activity = core_cycles;
    end

    // the middle of the run resets the core once
    if (core_reset_midway != 0 && !core_reset_done && columns_done == columns / 2 && position == 1) begin
      core_reset_done = 1'b1;
      fork
        begin
          #(DRIVE_DELAY + 0.3);
          rst_core_n = 1'b0;
          repeat (16 + core_draw(16)) @(posedge clk_core);
          #DRIVE_DELAY;
          rst_core_n = 1'b1;
        end
      join_none
    end
    if (!rst_core_n) begin
      core_dropped = 1'b1;
      packet_words = 0;
    end

    // end of the run
    if (columns_done >= columns && !ret_valid && core_cycles - last_activity > idle_limit) begin
      $display("LOCKSTEP-SIM PASS seed %0d: %0d clk_core and %0d clk_ring cycles, %0d edges compared; %0d beams taken in %0d columns; %0d packets (%0d coded, %0d uncoded, %0d restart words), %0d words; %0d ring frames sent, %0d received",
               seed, core_cycles, ring_cycles, comparisons, beams_taken, columns_done, packets, coded, uncoded, restarts,
               words_taken, frames_sent, frames_received);
      $finish;
    end
    if (core_cycles > cycle_limit) begin
      $display("LOCKSTEP-SIM FAIL seed %0d: no end after %0d clk_core cycles (%0d beams, %0d packets)", seed, core_cycles, beams_taken, packets);
      $finish;
    end

    #DRIVE_DELAY;

    offering = ret_valid && !beam_taken;
    if (core_dropped) begin
      offering = 1'b0;
      position = 0;
      core_dropped = !rst_core_n;
    end
    if (!offering && columns_done < columns && core_draw(100) >= gap_percent) begin
      next_beam();
      offering = 1'b1;
    end
    ret_valid = offering;
    if (!offering) idle_beam();

    // stalls of the stream hub
    if (ready_phase_left == 0) begin
      case (core_draw(6))
        0: ready_percent = 100;
        1: ready_percent = 90;
        2: ready_percent = 50;
        3: ready_percent = 25;
        4: ready_percent = 0;
        default: ready_percent = 75;
      endcase
      ready_phase_left = (ready_percent == 0) ? 1 + core_draw(300) : 200 + core_draw(3000);
    end
    ready_phase_left--;
    pkt_ready = core_draw(100) < ready_percent;
  end

  // ring frames
  logic [8:0] ring_queue [$];
  logic [8:0] ring_offer = '0;
  int frame_bytes = 0;
  int ring_out_percent = 80;
  int ring_gap_percent = 30;
  int ring_wait = 40;
  bit settings_due = 1'b1;

  task automatic send_frame(input bit response, input bit write, input logic [5:0] hop,
                            input logic [7:0] address, input logic [31:0] data);
    ring_queue.push_back({1'b1, response, write, hop});
    ring_queue.push_back({1'b0, address});
    for (int b = 0; b < 4; b++) ring_queue.push_back({1'b0, data[8*b +: 8]});
  endtask

  task automatic send_settings();
    logic [31:0] window;
    logic [31:0] mode;

    window = (ring_draw(10) == 0) ? 32'(4096 + ring_draw(70000)) : 32'(ring_draw(4096));
    mode = (ring_draw(8) == 0) ? 32'(ring_draw(4)) : ((ring_draw(6) == 0) ? 32'd1 : 32'd0);
    send_frame(1'b0, 1'b1, 6'd0, ADDRESS_NEXT_WINDOW, window);
    send_frame(1'b0, 1'b1, 6'd0, ADDRESS_NEXT_MODE, mode);
    send_frame(1'b0, 1'b1, 6'd0, ADDRESS_CONTROL, 32'd1);
  endtask

  task automatic send_random_frame();
    logic [7:0] address;

    address = (ring_draw(5) == 0) ? 8'(ring_draw(256)) : 8'(4 * ring_draw(18));
    case (ring_draw(8))
      0: send_settings();
      1: send_frame(1'b0, 1'b1, 6'd0, address, 32'(ring_draw(1 << 30)));
      2: send_frame(1'b0, 1'b1, 6'd0, ADDRESS_STATUS, 32'(ring_draw(4)));
      3: send_frame(1'b0, 1'b1, 6'd0, ADDRESS_COLUMNS + 8'(4 * ring_draw(5)), 32'd0);
      4: send_frame(1'b0, 1'(ring_draw(2)), 6'(1 + ring_draw(63)), address, 32'(ring_draw(1 << 30)));
      5: send_frame(1'b1, 1'(ring_draw(2)), 6'(ring_draw(64)), address, 32'(ring_draw(1 << 30)));
      default: send_frame(1'b0, 1'b0, 6'd0, address, 32'(ring_draw(1 << 30)));
    endcase
  endtask

  // ring domain stimulus
  always @(posedge clk_ring) begin
    bit byte_taken;
    bit offering;

    ring_cycles++;
    byte_taken = ring_in_valid && rtl_ring_in_ready;
    if (byte_taken && ring_offer[8]) frames_sent++;
    if (rtl_ring_out_valid && ring_out_ready) begin
      frame_bytes = rtl_ring_out_first ? 1 : frame_bytes + 1;
      if (frame_bytes == 6) frames_received++;
    end

    // the middle of the run resets the ring side once
    if (ring_reset_midway != 0 && !ring_reset_done && columns_done == columns / 2 + 1) begin
      ring_reset_done = 1'b1;
      fork
        begin
          #(DRIVE_DELAY + 2.1);
          rst_ring_n = 1'b0;
          repeat (16 + ring_draw(8)) @(posedge clk_ring);
          #DRIVE_DELAY;
          rst_ring_n = 1'b1;
        end
      join_none
    end
    if (!rst_ring_n) ring_dropped = 1'b1;

    #DRIVE_DELAY;

    offering = ring_in_valid && !byte_taken;
    if (ring_dropped) begin
      ring_queue.delete();
      offering = 1'b0;
      ring_dropped = !rst_ring_n;
      ring_wait = 10;
      settings_due = 1'b1;
    end

    // settings first, then a frame now and then
    if (rst_ring_n && !ring_dropped) begin
      if (ring_wait > 0) begin
        ring_wait--;
        if (ring_wait == 0) begin
          if (settings_due) send_settings();
          else send_random_frame();
          settings_due = 1'b0;
          ring_wait = 20 + ring_draw(400);
        end
      end
    end

    if (!offering && ring_queue.size() > 0 && ring_draw(100) >= ring_gap_percent) begin
      ring_offer = ring_queue.pop_front();
      offering = 1'b1;
    end
    ring_in_valid = offering;
    if (offering) begin
      ring_in_first = ring_offer[8];
      ring_in_data = ring_offer[7:0];
    end else begin
      ring_in_first = 1'(ring_draw(2));
      ring_in_data = 8'(ring_draw(256));
    end
    ring_out_ready = ring_draw(100) < ring_out_percent;
  end

  // run settings and starting surfaces
  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("columns=%d", columns));
    void'($value$plusargs("core_reset=%d", core_reset_midway));
    void'($value$plusargs("ring_reset=%d", ring_reset_midway));
    core_random_state = 64'h9E37_79B9_7F4A_7C15 ^ longint'(seed);
    ring_random_state = 64'hD1B5_4A32_D192_ED03 ^ (longint'(seed) << 20);
    repeat (4) begin
      void'(core_draw(2));
      void'(ring_draw(2));
    end
    gap_percent = core_draw(40);
    framing_permille = (core_draw(3) == 0) ? 1 + core_draw(4) : 0;
    ring_out_percent = 30 + ring_draw(71);
    ring_gap_percent = ring_draw(60);
    for (int b = 0; b < BEAMS; b++) begin
      returns[b] = 2'(1 + core_draw(3));
      for (int k = 0; k < 3; k++) begin
        surface[b][k] = 16'(1000 + 3000 * k + 20 * b + core_draw(50));
        brightness[b][k] = 8'(40 + 60 * k + core_draw(20));
      end
    end
  end

endmodule
