// Top-level testbench of ric, checked against the reference model's vectors

module ric_tb;

  localparam int LANES = ric_pkg::LANES;
  localparam int BEAM_ENTRIES = 16384;
  localparam int EXPECT_ENTRIES = 16384;
  localparam int SEGMENTS = 16;
  localparam int VARIANTS = 8;

  localparam logic [3:0] TAG_BEAM = 4'd0;
  localparam logic [3:0] TAG_MARKER = 4'd1;
  localparam logic [3:0] TAG_SEGMENT_END = 4'd2;
  localparam logic [3:0] TAG_WORD = 4'd0;
  localparam logic [3:0] TAG_STREAM = 4'd1;
  localparam logic [3:0] TAG_COUNTER = 4'd2;
  localparam logic [3:0] TAG_END = 4'd15;

  // register map
  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_PARAMS = 8'h04;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h08;
  localparam logic [7:0] ADDRESS_STATUS = 8'h0C;
  localparam logic [7:0] ADDRESS_NEXT_WINDOW = 8'h10;
  localparam logic [7:0] ADDRESS_NEXT_MODE = 8'h14;
  localparam logic [7:0] ADDRESS_WINDOW = 8'h18;
  localparam logic [7:0] ADDRESS_MODE = 8'h1C;
  localparam logic [7:0] ADDRESS_COMMITS = 8'h20;
  localparam logic [7:0] ADDRESS_COLUMNS = 8'h30;
  localparam logic [7:0] ADDRESS_CODED = 8'h34;
  localparam logic [7:0] ADDRESS_UNCODED = 8'h38;
  localparam logic [7:0] ADDRESS_PACKETS = 8'h3C;
  localparam logic [7:0] ADDRESS_FRAMING = 8'h40;

  localparam logic [31:0] ID_VALUE = 32'h5249_4301;

  // run settings
  string test_name = "workload";
  real core_period_ns = 1.25;
  real ring_period_ns = 10.0;
  real ring_phase_ns = 3.3;
  real watchdog_ns = 100000.0;
  int seed = 1;

  // ports
  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_ring_n = 1'b0;

  logic ret_valid = 1'b0;
  logic ret_ready;
  logic ret_first = 1'b0;
  logic [1:0] ret_count = '0;
  logic [47:0] ret_range = '0;
  logic [23:0] ret_intensity = '0;

  logic pkt_valid;
  logic pkt_ready = 1'b0;
  logic [63:0] pkt_data;
  logic pkt_last;

  logic ring_in_valid = 1'b0;
  logic ring_in_ready;
  logic ring_in_first = 1'b0;
  logic [7:0] ring_in_data = '0;
  logic ring_out_valid;
  logic ring_out_ready = 1'b0;
  logic ring_out_first;
  logic [7:0] ring_out_data;

  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  ric dut (
    .clk_core(clk_core),
    .clk_ring(clk_ring),
    .rst_core_n(rst_core_n),
    .rst_ring_n(rst_ring_n),
    .ret_valid(ret_valid),
    .ret_ready(ret_ready),
    .ret_first(ret_first),
    .ret_count(ret_count),
    .ret_range(ret_range),
    .ret_intensity(ret_intensity),
    .pkt_valid(pkt_valid),
    .pkt_ready(pkt_ready),
    .pkt_data(pkt_data),
    .pkt_last(pkt_last),
    .ring_in_valid(ring_in_valid),
    .ring_in_ready(ring_in_ready),
    .ring_in_first(ring_in_first),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_ready(ring_out_ready),
    .ring_out_first(ring_out_first),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // verdict
  function automatic void fail(input string message);
    $display("%0.3f ns %s: error: %s", $realtime, test_name, message);
    $display("BENCH FAIL %s: %s", test_name, message);
    $finish;
  endfunction

  // vectors
  logic [83:0] beam_memory [BEAM_ENTRIES];
  logic [83:0] expect_memory [EXPECT_ENTRIES];
  int beam_segment_first [SEGMENTS];
  int beam_segment_count = 0;
  int stream_first [SEGMENTS][VARIANTS];
  int stream_length [SEGMENTS][VARIANTS];
  int variant_count [SEGMENTS];
  int expect_segment_count = 0;

  task automatic load_vectors();
    string prefix;
    int segment;
    int variant;

    for (int i = 0; i < BEAM_ENTRIES; i++) beam_memory[i] = {TAG_END, 80'h0};
    for (int i = 0; i < EXPECT_ENTRIES; i++) expect_memory[i] = {TAG_END, 80'h0};
    prefix = {"tests/cases/bench_", test_name};
    $readmemh({prefix, "_beams.hex"}, beam_memory);
    $readmemh({prefix, "_expect.hex"}, expect_memory);

    // segments of the beam stream
    beam_segment_first[0] = 0;
    beam_segment_count = 1;
    for (int i = 0; i < BEAM_ENTRIES && beam_memory[i][83:80] != TAG_END; i++) begin
      if (beam_memory[i][83:80] == TAG_SEGMENT_END) begin
        beam_segment_first[beam_segment_count] = i + 1;
        beam_segment_count++;
      end
    end

    // packet streams by segment and variant
    for (int s = 0; s < SEGMENTS; s++) variant_count[s] = 0;
    segment = -1;
    variant = 0;
    for (int i = 0; i < EXPECT_ENTRIES && expect_memory[i][83:80] != TAG_END; i++) begin
      if (expect_memory[i][83:80] == TAG_STREAM) begin
        segment = int'(expect_memory[i][15:8]);
        variant = int'(expect_memory[i][7:0]);
        if (segment >= SEGMENTS || variant >= VARIANTS) fail("vector file has too many streams");
        stream_first[segment][variant] = i + 1;
        stream_length[segment][variant] = 0;
        if (variant + 1 > variant_count[segment]) variant_count[segment] = variant + 1;
        if (segment + 1 > expect_segment_count) expect_segment_count = segment + 1;
      end
      else if (expect_memory[i][83:80] == TAG_WORD && segment >= 0) begin
        stream_length[segment][variant]++;
      end
    end
    if (expect_segment_count == 0) fail({"no packet streams in ", prefix, "_expect.hex"});
    if (expect_segment_count != beam_segment_count) fail("beam and packet files disagree on segments");
  endtask

  // core domain: reset tracking, reset check, packet monitor
  longint core_cycle = 0;
  int core_low_edges = 0;
  int core_high_edges = 0;
  bit core_held = 1'b0;
  int core_epoch = 0;

  int segment_now = -1;
  bit variant_alive [VARIANTS];
  int variant_position [VARIANTS];
  int segment_words = 0;
  int segment_packets = 0;
  int packet_words = 0;
  longint last_word_cycle = 0;
  realtime packet_time [$];
  logic [7:0] header_commits [$];
  logic previous_pkt_valid = 1'b0;
  logic previous_pkt_ready = 1'b0;
  logic [64:0] previous_pkt_word = '0;

  function automatic void start_segment(input int segment);
    segment_now = segment;
    segment_words = 0;
    segment_packets = 0;
    packet_words = 0;
    packet_time.delete();
    header_commits.delete();
    for (int v = 0; v < VARIANTS; v++) begin
      variant_alive[v] = v < variant_count[segment];
      variant_position[v] = 0;
    end
  endfunction

  function automatic bit segment_complete();
    for (int v = 0; v < variant_count[segment_now]; v++) begin
      if (variant_alive[v] && variant_position[v] == stream_length[segment_now][v]) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic int variant_followed();
    for (int v = 0; v < variant_count[segment_now]; v++) begin
      if (variant_alive[v] && variant_position[v] == stream_length[segment_now][v]) return v;
    end
    return -1;
  endfunction

  function automatic int words_missing();
    int fewest = 1 << 30;
    for (int v = 0; v < variant_count[segment_now]; v++) begin
      if (variant_alive[v] && stream_length[segment_now][v] - variant_position[v] < fewest)
        fewest = stream_length[segment_now][v] - variant_position[v];
    end
    return fewest;
  endfunction

  function automatic void take_packet_word(input logic [63:0] data, input logic last);
    bit survived [VARIANTS];
    bit any = 1'b0;
    logic [83:0] expected;

    if (segment_now < 0 || segment_now >= expect_segment_count) fail("packet word outside any segment");
    for (int v = 0; v < variant_count[segment_now]; v++) begin
      survived[v] = 1'b0;
      if (variant_alive[v] && variant_position[v] < stream_length[segment_now][v]) begin
        expected = expect_memory[stream_first[segment_now][v] + variant_position[v]];
        survived[v] = expected[64:0] == {last, data};
      end
      any |= survived[v];
    end

    if (!any) begin
      for (int v = 0; v < variant_count[segment_now]; v++) begin
        if (!variant_alive[v]) continue;
        if (variant_position[v] < stream_length[segment_now][v]) begin
          expected = expect_memory[stream_first[segment_now][v] + variant_position[v]];
          $display("mismatch: segment %0d variant %0d word %0d (packet %0d word %0d): got last %0b data %016h, expected last %0b data %016h",
                   segment_now, v, variant_position[v], segment_packets, packet_words, last, data, expected[64], expected[63:0]);
        end
        else begin
          $display("mismatch: segment %0d variant %0d: word after the last expected one: last %0b data %016h",
                   segment_now, v, last, data);
        end
      end
      fail($sformatf("packet word %0d of segment %0d differs from the model", segment_words, segment_now));
    end

    for (int v = 0; v < variant_count[segment_now]; v++) begin
      variant_alive[v] = survived[v];
      if (survived[v]) variant_position[v]++;
    end
    if (packet_words == 0 && data[7:0] != 8'hC3) header_commits.push_back(data[23:16]);
    segment_words++;
    packet_words++;
    if (last) begin
      segment_packets++;
      packet_words = 0;
      packet_time.push_back($realtime);
    end
  endfunction

  always @(posedge clk_core) begin
    core_cycle++;

    // no transfer while in reset
    if (core_held) begin
      assert (ret_ready == 1'b0 && pkt_valid == 1'b0)
      else fail($sformatf("ret_ready %0b pkt_valid %0b while the core is in reset", ret_ready, pkt_valid));
    end
    else if (core_epoch > 0) begin
      if (previous_pkt_valid && !previous_pkt_ready && rst_core_n) begin
        if (!pkt_valid || {pkt_last, pkt_data} != previous_pkt_word)
          fail("pkt_data or pkt_last changed, or pkt_valid fell, before the transfer");
      end
      if (pkt_valid && pkt_ready) begin
        take_packet_word(pkt_data, pkt_last);
        last_word_cycle = core_cycle;
      end
    end
    previous_pkt_valid = pkt_valid;
    previous_pkt_ready = pkt_ready;
    previous_pkt_word = {pkt_last, pkt_data};

    // reset as the domain sees it
    if (!rst_core_n) begin
      core_high_edges = 0;
      if (core_low_edges < 2) core_low_edges++;
      if (core_low_edges == 2 && !core_held) begin
        core_held = 1'b1;
        core_epoch++;
        start_segment(core_epoch - 1);
      end
    end
    else begin
      core_low_edges = 0;
      if (core_held) begin
        core_high_edges++;
        if (core_high_edges == 2) core_held = 1'b0;
      end
    end
  end

  // packet stream ready
  int pkt_ready_percent = 100;
  int pkt_stall_permille = 0;
  int pkt_stall_shortest = 100;
  int pkt_stall_longest = 1000;
  int pkt_stall_left = 0;
  bit pkt_hold = 1'b0;
  bit ring_started = 1'b0;

  // The restart word of the power-on reset waits for the ring side, because
  // the interface leaves open whether an event counts while the ring side is
  // still in reset.
  always @(posedge clk_core) begin
    if (pkt_hold || core_epoch == 0 || !ring_started) begin
      pkt_ready <= 1'b0;
    end
    else if (pkt_stall_left > 0) begin
      pkt_stall_left--;
      pkt_ready <= 1'b0;
    end
    else if (pkt_stall_permille > 0 && $urandom_range(999) < pkt_stall_permille) begin
      pkt_stall_left = $urandom_range(pkt_stall_longest, pkt_stall_shortest);
      pkt_ready <= 1'b0;
    end
    else begin
      pkt_ready <= $urandom_range(99) < pkt_ready_percent;
    end
  end

  // return stream driver
  int beam_index = 0;
  int driver_epoch = 0;
  bit driver_finished = 1'b0;
  int pending_marker = -1;
  bit marker_reached [64];
  bit marker_released [64];
  bit marker_taken [64];
  realtime marker_taken_time [64];
  int marker_taken_beams [64];
  int ret_gap_percent = 0;
  int ret_long_gap_permille = 0;
  int ret_long_gap_shortest = 100;
  int ret_long_gap_longest = 600;
  int ret_gap_left = 0;
  int beams_accepted = 0;
  longint last_beam_cycle = 0;
  realtime last_beam_time = 0;
  realtime framing_time [$];
  realtime column_time [$];
  longint column_start_cycle [$];

  initial begin
    for (int m = 0; m < 64; m++) begin
      marker_reached[m] = 1'b0;
      marker_released[m] = 1'b0;
      marker_taken[m] = 1'b0;
      marker_taken_time[m] = 0;
      marker_taken_beams[m] = 0;
    end
  end

  function automatic void beam_accepted(input logic [83:0] entry);
    beams_accepted++;
    last_beam_cycle = core_cycle;
    last_beam_time = $realtime;
    if (entry[79]) column_time.push_back($realtime);
    if (entry[78]) framing_time.push_back($realtime);
    if (entry[77]) column_start_cycle.push_back(core_cycle);
    if (pending_marker >= 0) begin
      marker_taken[pending_marker] = 1'b1;
      marker_taken_time[pending_marker] = $realtime;
      marker_taken_beams[pending_marker] = beams_accepted;
      pending_marker = -1;
    end
  endfunction

  always @(posedge clk_core) begin
    bit offering;
    bit resetting;
    logic [83:0] entry;

    offering = ret_valid;
    resetting = !rst_core_n || core_held;
    if (ret_valid && ret_ready) begin
      beam_accepted(beam_memory[beam_index]);
      beam_index++;
      offering = 1'b0;
    end

    // a core reset starts the next segment
    if (core_epoch != driver_epoch) begin
      driver_epoch = core_epoch;
      if (core_epoch - 1 < beam_segment_count) beam_index = beam_segment_first[core_epoch - 1];
      else beam_index = BEAM_ENTRIES - 1;
      offering = 1'b0;
      pending_marker = -1;
      ret_gap_left = 0;
    end

    if (!offering && core_epoch > 0) begin
      entry = beam_memory[beam_index];
      while (entry[83:80] == TAG_MARKER) begin
        marker_reached[entry[5:0]] = 1'b1;
        if (!marker_released[entry[5:0]]) break;
        pending_marker = int'(entry[5:0]);
        beam_index++;
        entry = beam_memory[beam_index];
      end
      driver_finished = entry[83:80] == TAG_END || entry[83:80] == TAG_SEGMENT_END;
      if (entry[83:80] == TAG_BEAM) begin
        if (ret_gap_left > 0) begin
          ret_gap_left--;
        end
        else if (!resetting && ret_long_gap_permille > 0 && $urandom_range(999) < ret_long_gap_permille) begin
          ret_gap_left = $urandom_range(ret_long_gap_longest, ret_long_gap_shortest);
        end
        else if (!resetting && ret_gap_percent > 0 && $urandom_range(99) < ret_gap_percent) begin
          ret_gap_left = $urandom_range(3);
        end
        else begin
          offering = 1'b1;
        end
      end
    end

    ret_valid <= offering;
    if (offering) begin
      entry = beam_memory[beam_index];
      ret_first <= entry[77];
      ret_count <= entry[73:72];
      ret_range <= entry[71:24];
      ret_intensity <= entry[23:0];
    end
    else begin
      ret_first <= 1'($urandom);
      ret_count <= 2'($urandom);
      ret_range <= 48'({$urandom, $urandom});
      ret_intensity <= 24'($urandom);
    end
  end

  // ring domain: reset tracking, reset check, frame driver and monitor
  int ring_low_edges = 0;
  int ring_high_edges = 0;
  bit ring_held = 1'b0;
  int ring_epoch = 0;

  logic [9:0] ring_send_queue [$];
  logic [9:0] ring_offer = '0;
  bit ring_flush = 1'b0;
  int ring_gap_percent = 30;
  int ring_bytes_taken = 0;
  int ring_frames_taken = 0;
  realtime ring_frame_time [4096];

  int ring_ready_percent = 75;
  bit ring_out_hold = 1'b0;
  logic [47:0] ring_frame = '0;
  int ring_frame_bytes = 0;
  logic [47:0] ring_received [$];
  logic previous_ring_valid = 1'b0;
  logic previous_ring_ready = 1'b0;
  logic [8:0] previous_ring_byte = '0;

  always @(posedge clk_ring) begin
    bit offering;

    if (ring_held) begin
      assert (ring_in_ready == 1'b0 && ring_out_valid == 1'b0)
      else fail($sformatf("ring_in_ready %0b ring_out_valid %0b while the ring side is in reset", ring_in_ready, ring_out_valid));
    end

    // bytes into the node
    offering = ring_in_valid;
    if (ring_in_valid && ring_in_ready) begin
      ring_bytes_taken++;
      if (ring_offer[9]) begin
        ring_frame_time[ring_frames_taken % 4096] = $realtime;
        ring_frames_taken++;
      end
      offering = 1'b0;
    end
    if (ring_flush) begin
      ring_send_queue.delete();
      offering = 1'b0;
      ring_flush = 1'b0;
    end
    if (!offering && ring_send_queue.size() > 0 && ring_epoch > 0) begin
      if ($urandom_range(99) >= ring_gap_percent || !rst_ring_n || ring_held) begin
        ring_offer = ring_send_queue.pop_front();
        offering = 1'b1;
      end
    end
    ring_in_valid <= offering;
    if (offering) begin
      ring_in_first <= ring_offer[8];
      ring_in_data <= ring_offer[7:0];
    end
    else begin
      ring_in_first <= 1'($urandom);
      ring_in_data <= 8'($urandom);
    end

    // bytes out of the node
    if (!ring_held && ring_epoch > 0) begin
      if (previous_ring_valid && !previous_ring_ready && rst_ring_n) begin
        if (!ring_out_valid || {ring_out_first, ring_out_data} != previous_ring_byte)
          fail("ring_out byte changed, or ring_out_valid fell, before the transfer");
      end
      if (ring_out_valid && ring_out_ready) begin
        if (ring_out_first) begin
          if (ring_frame_bytes != 0) fail($sformatf("ring_out frame cut after %0d bytes", ring_frame_bytes));
        end
        else if (ring_frame_bytes == 0) begin
          fail("ring_out byte outside a frame");
        end
        ring_frame[8 * ring_frame_bytes +: 8] = ring_out_data;
        ring_frame_bytes++;
        if (ring_frame_bytes == 6) begin
          ring_received.push_back(ring_frame);
          ring_frame_bytes = 0;
        end
      end
    end
    previous_ring_valid = ring_out_valid;
    previous_ring_ready = ring_out_ready;
    previous_ring_byte = {ring_out_first, ring_out_data};
    ring_out_ready <= !ring_out_hold && ring_epoch > 0 && $urandom_range(99) < ring_ready_percent;

    // reset as the domain sees it
    if (!rst_ring_n) begin
      ring_high_edges = 0;
      if (ring_low_edges < 2) ring_low_edges++;
      if (ring_low_edges == 2 && !ring_held) begin
        ring_held = 1'b1;
        ring_epoch++;
        ring_frame_bytes = 0;
      end
    end
    else begin
      ring_low_edges = 0;
      if (ring_held) begin
        ring_high_edges++;
        if (ring_high_edges == 2) begin
          ring_held = 1'b0;
          ring_started = 1'b1;
        end
      end
    end
  end

  // ring frames and register access
  task automatic ring_send_byte(input logic [7:0] value, input bit first, input bit frame_end);
    ring_send_queue.push_back({frame_end, first, value});
  endtask

  task automatic ring_send(input logic [47:0] frame);
    for (int i = 0; i < 6; i++) ring_send_byte(frame[8 * i +: 8], i == 0, i == 5);
  endtask

  task automatic ring_receive(output logic [47:0] frame);
    int waited = 0;
    while (ring_received.size() == 0) begin
      @(posedge clk_ring);
      waited++;
      if (waited > 3000) fail("no frame returned on ring_out");
    end
    frame = ring_received.pop_front();
  endtask

  task automatic ring_expect(input logic [47:0] expected, input string what);
    logic [47:0] frame;
    ring_receive(frame);
    if (frame !== expected) fail($sformatf("%s: ring_out frame %012h, expected %012h", what, frame, expected));
  endtask

  task automatic ring_transact(input logic [47:0] sent, output logic [47:0] returned);
    ring_send(sent);
    ring_receive(returned);
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] value);
    logic [47:0] returned;
    ring_transact({$urandom, address, 8'h00}, returned);
    if (returned[15:0] !== {address, 8'h80})
      fail($sformatf("read of 0x%02h returned command 0x%02h address 0x%02h", address, returned[7:0], returned[15:8]));
    value = returned[47:16];
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] value);
    logic [47:0] returned;
    ring_transact({value, address, 8'h40}, returned);
    if (returned !== {value, address, 8'hC0})
      fail($sformatf("write of 0x%08h to 0x%02h returned frame %012h", value, address, returned));
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected) fail($sformatf("%s: register 0x%02h reads 0x%08h, expected 0x%08h", what, address, value, expected));
  endtask

  // COMMIT frame; returns when its last byte is taken, leaving the response queued
  task automatic commit_send(output realtime taken_at);
    int frames = ring_frames_taken;
    int waited = 0;
    ring_send({32'h1, ADDRESS_CONTROL, 8'h40});
    while (ring_frames_taken == frames) begin
      @(posedge clk_ring);
      waited++;
      if (waited > 3000) fail("COMMIT frame not taken on ring_in");
    end
    taken_at = ring_frame_time[frames % 4096];
  endtask

  task automatic commit_response();
    ring_expect({32'h1, ADDRESS_CONTROL, 8'hC0}, "COMMIT response");
  endtask

  task automatic wait_ring_up();
    while (!(rst_ring_n && !ring_held && ring_epoch > 0)) @(posedge clk_ring);
  endtask

  task automatic wait_ring_cycles(input int cycles);
    repeat (cycles) @(posedge clk_ring);
  endtask

  task automatic wait_until(input realtime moment);
    if ($realtime < moment) #(moment - $realtime);
  endtask

  task automatic wait_settings_taken(input string what);
    logic [31:0] value;
    int tries = 0;
    do begin
      reg_read(ADDRESS_STATUS, value);
      tries++;
      if (tries > 40) fail($sformatf("%s: CFG_PENDING still set", what));
    end while (value[0]);
  endtask

  task automatic wait_marker_reached(input int marker);
    while (!marker_reached[marker]) @(posedge clk_core);
  endtask

  task automatic wait_marker_taken(input int marker);
    while (!marker_taken[marker]) @(posedge clk_core);
  endtask

  task automatic release_marker(input int marker);
    marker_released[marker] = 1'b1;
  endtask

  // every packet of the segment, within cycles of the last beam or word
  task automatic wait_packets(input int quiet_cycles, input string what);
    while (!(segment_complete() && driver_finished)) begin
      @(posedge clk_core);
      if (core_cycle - last_word_cycle > quiet_cycles && core_cycle - last_beam_cycle > quiet_cycles)
        fail($sformatf("%s: %0d packet words of segment %0d missing after %0d quiet cycles",
                       what, words_missing(), segment_now, quiet_cycles));
    end
  endtask

  function automatic bit listed(input logic [7:0] address, input logic [7:0] addresses [$]);
    foreach (addresses[i]) if (addresses[i] == address) return 1'b1;
    return 1'b0;
  endfunction

  task automatic check_counters(input logic [7:0] skipped [$]);
    logic [31:0] value;
    for (int i = 0; i < EXPECT_ENTRIES && expect_memory[i][83:80] != TAG_END; i++) begin
      if (expect_memory[i][83:80] != TAG_COUNTER) continue;
      if (listed(expect_memory[i][39:32], skipped)) continue;
      reg_read(expect_memory[i][39:32], value);
      if (value !== expect_memory[i][31:0])
        fail($sformatf("counter 0x%02h reads %0d, the model counts %0d", expect_memory[i][39:32], value, expect_memory[i][31:0]));
    end
  endtask

  // reset pulses that start and end between clock edges
  task automatic core_reset_fall();
    @(posedge clk_core);
    #(core_period_ns * 0.3);
    rst_core_n = 1'b0;
  endtask

  task automatic core_reset_rise(input int cycles);
    repeat (cycles) @(posedge clk_core);
    #(core_period_ns * 0.45);
    rst_core_n = 1'b1;
  endtask

  task automatic core_reset_pulse(input int cycles);
    core_reset_fall();
    core_reset_rise(cycles);
  endtask

  task automatic ring_reset_fall();
    #(ring_period_ns * 0.33);
    rst_ring_n = 1'b0;
  endtask

  task automatic ring_reset_rise(input int cycles);
    repeat (cycles) @(posedge clk_ring);
    #(ring_period_ns * 0.41);
    rst_ring_n = 1'b1;
  endtask

  // A read whose last byte is taken 40 clk_ring cycles after an event must
  // see it, so the frame goes out without gaps just before that time.
  task automatic read_after_event(input logic [7:0] address, input realtime event_time, output logic [31:0] value);
    int frames = ring_frames_taken;
    int gaps = ring_gap_percent;
    logic [47:0] returned;

    wait_until(event_time + 34.0 * ring_period_ns);
    ring_gap_percent = 0;
    ring_send({32'h0, address, 8'h00});
    while (ring_frames_taken == frames) @(posedge clk_ring);
    ring_gap_percent = gaps;
    if (ring_frame_time[frames % 4096] < event_time + 40.0 * ring_period_ns) begin
      ring_receive(returned);
      wait_until(event_time + 40.0 * ring_period_ns);
      ring_send({32'h0, address, 8'h00});
    end
    ring_receive(returned);
    if (returned[15:0] !== {address, 8'h80}) fail($sformatf("read of 0x%02h returned frame %012h", address, returned));
    value = returned[47:16];
  endtask

  task automatic finish_run(input logic [7:0] skipped [$]);
    logic [31:0] value;
    wait_packets(20000, "end of traffic");
    if (!listed(ADDRESS_PACKETS, skipped)) begin
      for (int i = 0; i < EXPECT_ENTRIES && expect_memory[i][83:80] != TAG_END; i++) begin
        if (expect_memory[i][83:80] != TAG_COUNTER || expect_memory[i][39:32] != ADDRESS_PACKETS) continue;
        read_after_event(ADDRESS_PACKETS, packet_time[packet_time.size() - 1], value);
        if (value !== expect_memory[i][31:0])
          fail($sformatf("PACKETS reads %0d 40 clk_ring cycles after the last packet, the model counts %0d", value, expect_memory[i][31:0]));
      end
    end
    repeat (400) @(posedge clk_core);
    wait_ring_cycles(50);
    check_counters(skipped);
    $display("BENCH PASS");
    $finish;
  endtask

  `include "ric_tb_tests.svh"

  // clocks, power-on reset of both domains, watchdog, then the run
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period_ns));
    void'($urandom(seed));
    configure_run();
    load_vectors();
    fork
      forever #(core_period_ns / 2.0) clk_core = ~clk_core;
      begin
        #(ring_phase_ns);
        forever #(ring_period_ns / 2.0) clk_ring = ~clk_ring;
      end
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog: run not finished after %0.0f ns", watchdog_ns));
      end
      begin
        repeat (20) @(posedge clk_core);
        #(core_period_ns * 0.3);
        rst_core_n = 1'b1;
      end
      begin
        repeat (18) @(posedge clk_ring);
        #(ring_period_ns * 0.41);
        rst_ring_n = 1'b1;
      end
    join_none
    run_test();
  end

endmodule
