// Runs of the ric testbench, selected by +test=NAME
//
// Findings of the design review and the runs that cover them:
//   settings crossing one way only: a COMMIT that must replace a waiting one,
//     CFG_PENDING without a source, an idle handshake after a core reset
//                                                   commit, regs, core_reset
//   a COMMIT that changes the bundle while its request is high, COMMITs in a
//     core reset and during the resend after it     core_reset
//   column buffer without a reset state             core_reset, and the gate runs from random starts
//   last block before a pause never flushed, empty block without a flush
//                                                   drain, sparse
//   slots rotating with gaps, one-return beams and pkt_ready stalls
//                                                   sparse, stalls
//   overflow seen only at the flush                 fit, workload
//   one histogram set for two-return blocks back to back
//                                                   sparse, workload
//   match code and return count missing from the stream
//                                                   every run (the generator decodes every packet with the model)
//   table builder budget at the lanes built         workload (column_cycles)
//   uncoded blocks holding their symbol bank between coded ones
//                                                   mixed (mixed_column_cycles)
//   ring without frame start or flow control, a served frame served again
//                                                   ring_reset, regs
//   packet cut by a core reset                      core_reset
//   clock gates closed in reset                     core_reset, ring_reset, and the gate runs
//   ready output cleared only by a synchronous reset
//                                                   the in-reset checks of every run, core_reset, ring_reset
//   header tables once the builder has moved on     workload, fit, sparse
//
// Counter saturation at 2^32 - 1 is not simulated, since no run reaches that many events.

task automatic configure_run();
  case (test_name)
    "workload": begin
      ring_phase_ns = 3.3;
      watchdog_ns = 40000.0;
    end
    "sparse": begin
      ring_phase_ns = 7.71;
      watchdog_ns = 40000.0;
    end
    "stalls": begin
      ring_period_ns = 10.03;
      ring_phase_ns = 1.17;
      watchdog_ns = 150000.0;
    end
    "fit": begin
      ring_phase_ns = 5.55;
      watchdog_ns = 40000.0;
    end
    "drain": begin
      ring_phase_ns = 2.02;
      watchdog_ns = 40000.0;
    end
    "framing": begin
      ring_period_ns = 9.97;
      ring_phase_ns = 6.43;
      watchdog_ns = 40000.0;
    end
    "core_reset": begin
      ring_phase_ns = 8.88;
      watchdog_ns = 100000.0;
    end
    "ring_reset": begin
      ring_period_ns = 10.03;
      ring_phase_ns = 0.61;
      watchdog_ns = 150000.0;
    end
    "regs": begin
      ring_phase_ns = 4.44;
      watchdog_ns = 60000.0;
    end
    "commit": begin
      ring_period_ns = 9.98;
      ring_phase_ns = 3.9;
      watchdog_ns = 120000.0;
    end
    "counters": begin
      ring_period_ns = 10.02;
      ring_phase_ns = 2.71;
      watchdog_ns = 40000.0;
    end
    "mixed": begin
      ring_phase_ns = 6.06;
      watchdog_ns = 60000.0;
    end
    default: fail({"unknown test ", test_name});
  endcase
endtask

task automatic run_test();
  case (test_name)
    "workload": test_workload();
    "sparse": test_sparse();
    "stalls": test_stalls();
    "fit": test_fit();
    "drain": test_drain();
    "framing": test_framing();
    "core_reset": test_core_reset();
    "ring_reset": test_ring_reset();
    "regs": test_regs();
    "commit": test_commit();
    "counters": test_counters();
    "mixed": test_mixed();
    default: fail({"unknown test ", test_name});
  endcase
endtask

// Marker 32 + n stops the stream eight beams into block n, which then waits in the intake
localparam int WAITING_MARKER = 32;

// common steps of the runs
task automatic commit_before_marker(input int marker);
  realtime taken;
  commit_send(taken);
  commit_response();
  wait_until(taken + 160.0);
  release_marker(marker);
endtask

// COMMITs back to back with the ring at full rate, then their responses
task automatic commit_burst(input int count);
  int gaps = ring_gap_percent;
  int ready = ring_ready_percent;

  ring_gap_percent = 0;
  ring_ready_percent = 100;
  for (int i = 0; i < count; i++) ring_send({32'h1, ADDRESS_CONTROL, 8'h40});
  for (int i = 0; i < count; i++) commit_response();
  ring_gap_percent = gaps;
  ring_ready_percent = ready;
endtask

// block in the intake, held there by both busy symbol banks, with at most its beams 0 to 2 taken
task automatic expect_block_waiting(input int block, input string what);
  int taken;

  wait_marker_taken(block);
  repeat (300) @(posedge clk_core);
  taken = beams_accepted - marker_taken_beams[block] + 1;
  if (ret_ready || taken > 3)
    fail($sformatf("%s: block %0d is not waiting in the intake for a symbol bank, %0d of its beams taken",
                   what, block, taken));
  $display("%s: block %0d waits in the intake with %0d beams taken", what, block, taken);
endtask

task automatic wait_packets_at_least(input int packets, input int cycles, input string what);
  longint start = core_cycle;
  while (segment_packets < packets) begin
    @(posedge clk_core);
    if (core_cycle - start > cycles) fail($sformatf("%s: %0d of %0d packets after %0d cycles", what, segment_packets, packets, cycles));
  end
endtask

// Block headers of the segment carry the older commit number, then the newer one, or the newer alone
task automatic expect_block_commits(input logic [7:0] older, input logic [7:0] newer, input string what);
  string seen = "";
  foreach (header_commits[i]) seen = {seen, $sformatf(" %0d", header_commits[i])};
  $display("%s: block COMMIT fields%s, model variant %0d", what, seen, variant_followed());
  if (header_commits.size() == 0 || header_commits[header_commits.size() - 1] !== newer)
    fail($sformatf("%s: the last block does not carry COMMIT %0d", what, newer));
  foreach (header_commits[i]) begin
    if (header_commits[i] !== older && header_commits[i] !== newer)
      fail($sformatf("%s: block %0d carries COMMIT %0d", what, i, header_commits[i]));
    if (i > 0 && header_commits[i - 1] === newer && header_commits[i] === older)
      fail($sformatf("%s: block %0d goes back to COMMIT %0d", what, i, older));
  end
endtask

task automatic read_counters(output logic [31:0] values [5]);
  logic [7:0] addresses [5] = '{ADDRESS_COLUMNS, ADDRESS_CODED, ADDRESS_UNCODED, ADDRESS_PACKETS, ADDRESS_FRAMING};
  foreach (addresses[i]) reg_read(addresses[i], values[i]);
endtask

task automatic expect_settings(input logic [15:0] next_window, input logic [1:0] next_mode, input logic [15:0] window,
                               input logic [1:0] mode, input logic [15:0] commits, input logic [1:0] status, input string what);
  reg_expect(ADDRESS_NEXT_WINDOW, {16'h0, next_window}, what);
  reg_expect(ADDRESS_NEXT_MODE, {30'h0, next_mode}, what);
  reg_expect(ADDRESS_WINDOW, {16'h0, window}, what);
  reg_expect(ADDRESS_MODE, {30'h0, mode}, what);
  reg_expect(ADDRESS_COMMITS, {16'h0, commits}, what);
  reg_expect(ADDRESS_STATUS, {30'h0, status}, what);
endtask

task automatic clear_counter(input logic [7:0] address, input logic [31:0] value, output realtime taken_at,
                             output realtime answered_at);
  int frames = ring_frames_taken;
  ring_send({value, address, 8'h40});
  while (ring_frames_taken == frames) @(posedge clk_ring);
  taken_at = ring_frame_time[frames % 4096];
  ring_expect({value, address, 8'hC0}, "counter clear");
  answered_at = $realtime;
endtask

// A counter cleared at some point between taken_at and answered_at must hold
// every event after answered_at, and none that reached the ring side before
// taken_at. Events are timed at their port transfer, and 16 clk_core cycles
// are allowed for the core to pass them on.
task automatic check_cleared(input logic [7:0] address, input int kind, input realtime taken_at, input realtime answered_at);
  int low = 0;
  int high = 0;
  int events = kind == 0 ? column_time.size() : kind == 1 ? packet_time.size() : framing_time.size();
  realtime moment;
  realtime oldest = taken_at - 40.0 * ring_period_ns - 16.0 * core_period_ns;
  logic [31:0] value;

  for (int i = 0; i < events; i++) begin
    moment = kind == 0 ? column_time[i] : kind == 1 ? packet_time[i] : framing_time[i];
    if (moment > answered_at) low++;
    if (moment >= oldest) high++;
  end
  reg_read(address, value);
  if (value < low || value > high)
    fail($sformatf("counter 0x%02h reads %0d after its clear, the events allow %0d to %0d", address, value, low, high));
endtask

// workload: full three-return columns back to back and the column rate, then a long raw end after a pause
task automatic test_workload();
  logic [31:0] value;
  real column_cycles;

  pkt_ready_percent = 100;
  ret_gap_percent = 0;
  wait_ring_up();
  reg_read(ADDRESS_PARAMS, value);
  if (value !== 32'(LANES)) fail($sformatf("PARAMS reads 0x%08h, the design has %0d lanes", value, LANES));
  $display("FIGURE lanes %0d", value[2:0]);
  reg_expect(ADDRESS_ID, ID_VALUE, "ID");

  // twelve measured blocks, then a pause ahead of the long raw end
  wait_marker_reached(12);
  wait_packets_at_least(13, 20000, "workload");
  if (column_start_cycle.size() != 24) fail($sformatf("workload: %0d columns taken in twelve blocks", column_start_cycle.size()));
  // from the start of block 3: block 2's first beam waits in the intake through start-up
  column_cycles = real'(column_start_cycle[22] - column_start_cycle[6]) / 16.0;
  $display("FIGURE column_cycles %0.2f", column_cycles);
  if (column_cycles * LANES > 768.0) fail($sformatf("%0.2f cycles a column at %0d lanes, over 768 / LANES", column_cycles, LANES));
  release_marker(12);
  finish_run('{});
endtask

// sparse: two-return blocks back to back, then sparse, empty and tiny blocks
task automatic test_sparse();
  pkt_ready_percent = 85;
  ret_gap_percent = 0;
  while (beams_accepted < 768) @(posedge clk_core);
  ret_gap_percent = 10;
  finish_run('{});
endtask

// stalls: long and random pkt_ready stalls and ret_valid gaps
task automatic test_stalls();
  pkt_ready_percent = 60;
  pkt_stall_permille = 2;
  pkt_stall_shortest = 100;
  pkt_stall_longest = 1200;
  ret_gap_percent = 25;
  ret_long_gap_permille = 3;

  while (segment_words < 6) @(posedge clk_core);
  pkt_hold = 1'b1;
  repeat (3000) @(posedge clk_core);
  pkt_hold = 1'b0;
  finish_run('{});
endtask

// fit: blocks at the fit bound, forced uncoded mode and back
task automatic test_fit();
  pkt_ready_percent = 100;
  ret_gap_percent = 5;
  wait_ring_up();

  wait_marker_reached(4);
  reg_write(ADDRESS_NEXT_MODE, 32'd1);
  commit_before_marker(4);
  wait_marker_taken(4);
  wait_settings_taken("MODE 1");
  expect_settings(16'd256, 2'd1, 16'd256, 2'd1, 16'h0101, 2'd0, "MODE 1 taken");

  wait_marker_reached(6);
  reg_write(ADDRESS_NEXT_MODE, 32'd0);
  commit_before_marker(6);
  wait_marker_taken(6);
  wait_settings_taken("MODE 0");
  expect_settings(16'd256, 2'd0, 16'd256, 2'd0, 16'h0202, 2'd0, "MODE 0 taken");
  finish_run('{});
endtask

// drain: traffic that stops, with a short block behind a long one
task automatic test_drain();
  pkt_ready_percent = 100;
  ret_gap_percent = 0;
  wait_marker_reached(3);
  wait_packets_at_least(4, 4000, "drain after three blocks");
  repeat (500) @(posedge clk_core);
  release_marker(3);
  wait_packets(4000, "drain after six blocks");
  finish_run('{});
endtask

// framing: late column start, early ret_first, missing ret_first
task automatic test_framing();
  pkt_ready_percent = 90;
  ret_gap_percent = 20;
  finish_run('{});
endtask

// COMMIT frame held before its last byte, which then goes out without gaps
task automatic commit_hold_last_byte(output int frames);
  logic [47:0] frame = {32'h1, ADDRESS_CONTROL, 8'h40};
  int bytes = ring_bytes_taken;

  ring_gap_percent = 0;
  frames = ring_frames_taken;
  for (int i = 0; i < 5; i++) ring_send_byte(frame[8 * i +: 8], i == 0, 1'b0);
  while (ring_bytes_taken < bytes + 5) @(posedge clk_ring);
endtask

task automatic commit_last_byte(input int frames, output realtime taken_at);
  ring_send_byte(8'h00, 1'b0, 1'b1);
  wait (ring_frames_taken != frames);
  taken_at = $realtime;
  ring_gap_percent = 30;
endtask

// Through a core reset the crossing keeps resending the held bundle at a fixed period from the
// fall, so B's last byte, taken 3000 ns and phase ring cycles after the fall, meets a different
// point of that handshake in each phase. The core leaves reset 5 ns after B is taken.
task automatic commits_in_core_reset(input int phase, input logic [7:0] older);
  realtime fallen;
  realtime taken;
  int frames;
  string what = $sformatf("COMMITs A and B in the core reset, phase %0d", phase);

  core_reset_fall();
  fallen = $realtime;
  reg_write(ADDRESS_NEXT_WINDOW, 32'd40);
  commit_send(taken);
  commit_response();
  if (phase == 0) expect_settings(16'd40, 2'd0, 16'd600, 2'd0, {8'h01, older}, 2'd1, "COMMIT A in the core reset");
  reg_write(ADDRESS_NEXT_WINDOW, 32'd2500);
  commit_hold_last_byte(frames);
  if ($realtime > fallen + 3000.0) fail("core_reset: COMMIT B not ready 3000 ns into the core reset");
  wait_until(fallen + 3000.0 + 10.0 * phase);
  @(posedge clk_ring);
  commit_last_byte(frames, taken);
  wait_until(taken + 5.0);
  rst_core_n = 1'b1;
  commit_response();
  wait_packets(4000, "traffic after COMMITs in the core reset");
  expect_block_commits(older, older + 8'd1, what);
  wait_settings_taken(what);
  expect_settings(16'd2500, 2'd0, 16'd2500, 2'd0, {2{older + 8'd1}}, 2'd0, what);
endtask

// The last byte of the COMMIT goes out phase ring cycles after the short core reset falls
task automatic commit_in_resend(input int phase, input logic [15:0] window, input logic [7:0] older);
  realtime taken;
  int frames;
  string what = $sformatf("COMMIT in the resend, phase %0d", phase);

  reg_write(ADDRESS_NEXT_WINDOW, {16'h0, window});
  commit_hold_last_byte(frames);
  @(posedge clk_ring);
  fork
    core_reset_pulse(16);
    begin
      repeat (phase) @(posedge clk_ring);
      commit_last_byte(frames, taken);
    end
  join
  commit_response();
  wait_packets(4000, what);
  expect_block_commits(older, older + 8'd1, what);
  wait_settings_taken(what);
  expect_settings(window, 2'd0, window, 2'd0, {2{older + 8'd1}}, 2'd0, what);
endtask

// core_reset: rst_core_n alone, in mid-packet with an odd block in the lanes, while idle, and against COMMITs
task automatic test_core_reset();
  logic [31:0] earlier [5];
  logic [31:0] later [5];
  longint start;

  pkt_ready_percent = 60;
  ret_gap_percent = 5;
  wait_ring_up();
  reg_write(ADDRESS_NEXT_WINDOW, 32'd600);
  commit_before_marker(0);
  wait_marker_taken(0);
  wait_settings_taken("commit before traffic");
  expect_settings(16'd600, 2'd0, 16'd600, 2'd0, 16'h0101, 2'd0, "settings before the core reset");
  read_counters(earlier);

  // pending values that are never committed must not reach the core after its reset
  reg_write(ADDRESS_NEXT_WINDOW, 32'd1234);
  reg_write(ADDRESS_NEXT_MODE, 32'd1);
  release_marker(1);

  start = core_cycle;
  while (!(segment_packets >= 3 && packet_words >= 20)) begin
    @(posedge clk_core);
    if (core_cycle - start > 20000) fail("core_reset: no third block packet");
  end
  if (driver_finished) fail("core_reset: the traffic ended before the core reset");
  core_reset_pulse(20);

  expect_settings(16'd1234, 2'd1, 16'd600, 2'd0, 16'h0101, 2'd0, "settings after the core reset");
  read_counters(later);
  foreach (later[i]) begin
    if (later[i] < earlier[i]) fail($sformatf("counter %0d fell from %0d to %0d over the core reset", i, earlier[i], later[i]));
  end
  wait_packets(4000, "traffic after the core reset");

  wait_ring_cycles(60);
  read_counters(earlier);
  core_reset_pulse(24);
  start = core_cycle;
  while (segment_words < 1) begin
    @(posedge clk_core);
    if (core_cycle - start > 3000) fail("core_reset: no restart word after the idle core reset");
  end
  wait_ring_cycles(60);
  read_counters(later);
  release_marker(10);
  earlier[3]++;
  foreach (later[i]) begin
    if (later[i] !== earlier[i]) fail($sformatf("counter %0d reads %0d after the idle core reset, expected %0d", i, later[i], earlier[i]));
  end
  expect_settings(16'd1234, 2'd1, 16'd600, 2'd0, 16'h0101, 2'd0, "settings after the idle core reset");
  wait_packets(4000, "traffic after the idle core reset");

  // COMMITs A and B in a long core reset, B's last byte at six phases of the settings handshake
  reg_write(ADDRESS_NEXT_MODE, 32'd0);
  for (int phase = 0; phase < 6; phase++) commits_in_core_reset(phase, 8'(2 + 2 * phase));

  // a COMMIT as the core asks for settings after a short reset, at four phases
  for (int phase = 0; phase < 4; phase++) commit_in_resend(phase, phase % 2 == 0 ? 16'd150 : 16'd2500, 8'(13 + phase));
  finish_run('{});
endtask

// ring_reset: rst_ring_n alone in mid-frame, twice, then across the start of a block, then with
// a block waiting in the intake on a bundle whose number comes round again, and both resets
// together in mid-packet
task automatic test_ring_reset();
  realtime ring_up;
  realtime resumed;
  int bytes;
  longint start;

  pkt_ready_percent = 80;
  ret_gap_percent = 5;
  wait_ring_up();
  reg_write(ADDRESS_NEXT_WINDOW, 32'd40);
  commit_before_marker(0);
  release_marker(1);
  wait_marker_taken(1);

  // a write cut by the reset, then a read offered from the first cycle after it
  bytes = ring_bytes_taken;
  ring_send({32'd77, ADDRESS_NEXT_WINDOW, 8'h40});
  while (ring_bytes_taken < bytes + 3) @(posedge clk_ring);
  ring_reset_fall();
  while (!ring_held) @(posedge clk_ring);
  ring_flush = 1'b1;
  wait (!ring_flush);
  ring_received.delete();
  ring_send({32'h0, ADDRESS_ID, 8'h00});
  ring_reset_rise(18);
  ring_up = $realtime;
  ring_expect({ID_VALUE, ADDRESS_ID, 8'h80}, "read offered in the first cycle after the ring reset");
  expect_settings(16'd256, 2'd0, 16'd256, 2'd0, 16'h0000, 2'd1, "registers after the ring reset");

  // the core takes the reset settings at the next boundary
  wait_until(ring_up + 400.0);
  release_marker(2);
  wait_marker_taken(2);
  wait_settings_taken("reset settings");
  expect_settings(16'd256, 2'd0, 16'd256, 2'd0, 16'h0000, 2'd0, "reset settings taken");

  // bytes of a COMMIT frame without ring_in_first after the reset must be dropped
  bytes = ring_bytes_taken;
  ring_send({32'd55, ADDRESS_NEXT_WINDOW, 8'h40});
  while (ring_bytes_taken < bytes + 2) @(posedge clk_ring);
  ring_reset_fall();
  while (!ring_held) @(posedge clk_ring);
  ring_flush = 1'b1;
  wait (!ring_flush);
  ring_received.delete();
  ring_send_byte(8'h40, 1'b0, 1'b0);
  ring_send_byte(ADDRESS_CONTROL, 1'b0, 1'b0);
  ring_send_byte(8'h01, 1'b0, 1'b0);
  ring_send_byte(8'h00, 1'b0, 1'b0);
  ring_send_byte(8'h00, 1'b0, 1'b0);
  ring_send_byte(8'h00, 1'b0, 1'b0);
  ring_send({32'h0, ADDRESS_COMMITS, 8'h00});
  ring_reset_rise(17);
  ring_up = $realtime;
  ring_expect({32'h0, ADDRESS_COMMITS, 8'h80}, "read behind bytes without ring_in_first");
  reg_expect(ADDRESS_NEXT_WINDOW, 32'd256, "NEXT_WINDOW after the second ring reset");
  wait_until(ring_up + 400.0);
  release_marker(5);
  wait_marker_taken(5);
  wait_settings_taken("reset settings after the second ring reset");

  // Block 7 starts in a long ring reset and reports as the reset ends. Block 8 starts 40 ns
  // later, so its report meets the end of that handshake and must still follow it.
  reg_write(ADDRESS_NEXT_WINDOW, 32'd90);
  commit_before_marker(6);
  wait_marker_taken(6);
  wait_settings_taken("COMMIT of WINDOW 90");
  expect_settings(16'd90, 2'd0, 16'd90, 2'd0, 16'h0101, 2'd0, "WINDOW 90 taken");
  wait_marker_reached(7);
  ring_reset_fall();
  while (!ring_held) @(posedge clk_ring);
  repeat (4) @(posedge clk_core);
  release_marker(7);
  wait_marker_taken(7);
  if (!ring_held) fail("block 7 started after the third ring reset");
  ring_reset_rise(50);
  repeat (2) @(posedge clk_ring);
  ring_up = $realtime;
  wait_until(ring_up + 40.0);
  release_marker(8);
  wait_marker_taken(8);
  if (marker_taken_time[8] > ring_up + 50.0) fail("block 8 started late after the third ring reset");
  wait_settings_taken("reports after the third ring reset");
  expect_settings(16'd256, 2'd0, 16'd256, 2'd0, 16'h0000, 2'd0, "settings after the third ring reset");

  // Uncoded blocks 9 and 10 keep both symbol banks while the hub waits, so block 11 waits in the
  // intake with COMMIT 1. After a ring reset a COMMIT of the reset values is number 1 again. The
  // report of block 11 must not clear CFG_PENDING, because no block has taken the new bundle.
  reg_write(ADDRESS_NEXT_WINDOW, 32'd500);
  reg_write(ADDRESS_NEXT_MODE, 32'd1);
  commit_before_marker(9);
  wait_marker_taken(9);
  pkt_hold = 1'b1;
  release_marker(11);
  expect_block_waiting(11, "ring_reset");
  ring_reset_fall();
  while (!ring_held) @(posedge clk_ring);
  ring_reset_rise(16);
  wait_ring_up();
  expect_settings(16'd256, 2'd0, 16'd256, 2'd0, 16'h0000, 2'd1, "ring reset with block 11 waiting");
  reg_write(ADDRESS_CONTROL, 32'd1);
  expect_settings(16'd256, 2'd0, 16'd256, 2'd0, 16'h0001, 2'd1, "COMMIT 1 after the ring reset");
  pkt_hold = 1'b0;
  resumed = $realtime;
  wait_packets_at_least(11, 8000, "ring_reset: block 9 after the hub resumes");
  wait_until(resumed + 3000.0);
  expect_settings(16'd256, 2'd0, 16'd500, 2'd1, 16'h0101, 2'd1, "report of block 11, which took the older COMMIT 1");
  release_marker(WAITING_MARKER + 11);
  release_marker(12);
  wait_marker_taken(12);
  wait_settings_taken("COMMIT 1 after the ring reset");
  expect_settings(16'd256, 2'd0, 16'd256, 2'd0, 16'h0101, 2'd0, "block 12 took COMMIT 1 after the ring reset");

  // Blocks 13 to 15 take COMMIT 0, the 256th since the ring reset, and block 15 waits in the
  // intake. The ring reset then sends its reset settings, also as number 0.
  reg_write(ADDRESS_NEXT_WINDOW, 32'd3000);
  reg_write(ADDRESS_NEXT_MODE, 32'd1);
  commit_burst(255);
  expect_settings(16'd3000, 2'd1, 16'd256, 2'd0, 16'h0100, 2'd1, "255 COMMITs after COMMIT 1");
  wait_until($realtime + 160.0);
  release_marker(13);
  wait_marker_taken(13);
  pkt_hold = 1'b1;
  wait_settings_taken("COMMIT 0 after the number wraps");
  expect_settings(16'd3000, 2'd1, 16'd3000, 2'd1, 16'h0000, 2'd0, "COMMIT 0 taken after the number wraps");
  release_marker(15);
  expect_block_waiting(15, "ring_reset");
  ring_reset_fall();
  while (!ring_held) @(posedge clk_ring);
  ring_reset_rise(16);
  wait_ring_up();
  expect_settings(16'd256, 2'd0, 16'd256, 2'd0, 16'h0000, 2'd1, "ring reset with block 15 waiting");
  pkt_hold = 1'b0;
  resumed = $realtime;
  wait_packets_at_least(15, 8000, "ring_reset: block 13 after the hub resumes");
  wait_until(resumed + 3000.0);
  expect_settings(16'd256, 2'd0, 16'd3000, 2'd1, 16'h0000, 2'd1, "report of block 15, which took the older COMMIT 0");
  release_marker(WAITING_MARKER + 15);
  release_marker(16);
  wait_marker_taken(16);
  wait_settings_taken("reset settings after the fourth ring reset");
  expect_settings(16'd256, 2'd0, 16'd256, 2'd0, 16'h0000, 2'd0, "block 16 took the reset settings");

  // Both resets fall together in block 17's uncoded packet, and the core's ends long before the
  // ring's. The core must then wait for the ring's reset settings rather than keep WINDOW 700
  // and MODE 1. The restart word waits until the ring side is up, so that every event of the
  // new segment is counted.
  reg_write(ADDRESS_NEXT_WINDOW, 32'd700);
  reg_write(ADDRESS_NEXT_MODE, 32'd1);
  commit_before_marker(17);
  wait_marker_taken(17);
  start = core_cycle;
  while (!(segment_packets >= 18 && packet_words >= 100)) begin
    @(posedge clk_core);
    if (core_cycle - start > 8000) fail("ring_reset: block 17 not sent");
  end
  if (driver_finished) fail("ring_reset: the traffic ended before both resets");
  pkt_hold = 1'b1;
  fork
    core_reset_pulse(40);
    begin
      ring_reset_fall();
      while (!ring_held) @(posedge clk_ring);
      ring_received.delete();
      ring_send({32'h0, ADDRESS_COMMITS, 8'h00});
      ring_reset_rise(18);
    end
  join
  while (ring_held) @(posedge clk_ring);
  ring_up = $realtime;
  if (ret_ready) fail("ring_reset: ret_ready high before the ring side left reset");
  wait_until(ring_up + 40.0);
  pkt_hold = 1'b0;
  ring_expect({32'h0, ADDRESS_COMMITS, 8'h80}, "read offered in the first cycle after both resets");
  wait_settings_taken("reset settings after both resets");
  expect_settings(16'd256, 2'd0, 16'd256, 2'd0, 16'h0000, 2'd0, "settings after both resets");
  finish_run('{});
endtask

// regs: reset values, access kinds, COMMIT checks and ring forwarding
task automatic test_regs();
  logic [7:0] unused [12] = '{8'h24, 8'h28, 8'h2C, 8'h44, 8'h48, 8'h7C, 8'h80, 8'hC4, 8'hFC, 8'h01, 8'h0E, 8'h31};
  logic [7:0] read_only [5] = '{ADDRESS_ID, ADDRESS_PARAMS, ADDRESS_WINDOW, ADDRESS_MODE, ADDRESS_COMMITS};
  logic [31:0] value;
  logic [31:0] status;
  int bytes;

  pkt_hold = 1'b1;
  pkt_ready_percent = 100;
  wait_ring_up();

  // reset values; PACKETS stays 0 while the restart word waits
  reg_expect(ADDRESS_ID, ID_VALUE, "ID");
  reg_expect(ADDRESS_PARAMS, 32'(LANES), "PARAMS");
  reg_expect(ADDRESS_CONTROL, 32'd0, "CONTROL");
  reg_read(ADDRESS_STATUS, status);
  if (status[31:1] !== 0) fail($sformatf("STATUS reads 0x%08h after reset", status));
  reg_expect(ADDRESS_NEXT_WINDOW, 32'd256, "NEXT_WINDOW");
  reg_expect(ADDRESS_NEXT_MODE, 32'd0, "NEXT_MODE");
  reg_expect(ADDRESS_WINDOW, 32'd256, "WINDOW");
  reg_expect(ADDRESS_MODE, 32'd0, "MODE");
  reg_expect(ADDRESS_COMMITS, 32'd0, "COMMITS");
  reg_expect(ADDRESS_COLUMNS, 32'd0, "COLUMNS");
  reg_expect(ADDRESS_CODED, 32'd0, "CODED");
  reg_expect(ADDRESS_UNCODED, 32'd0, "UNCODED");
  reg_expect(ADDRESS_PACKETS, 32'd0, "PACKETS");
  reg_expect(ADDRESS_FRAMING, 32'd0, "FRAMING");
  foreach (unused[i]) reg_expect(unused[i], 32'd0, "unused address");
  pkt_hold = 1'b0;
  while (segment_words < 1) @(posedge clk_core);
  wait_ring_cycles(50);
  reg_expect(ADDRESS_PACKETS, 32'd1, "PACKETS after the restart word");

  // read and write
  reg_write(ADDRESS_NEXT_WINDOW, 32'h1234_ABCD);
  reg_expect(ADDRESS_NEXT_WINDOW, 32'h0000_ABCD, "NEXT_WINDOW written");
  reg_write(ADDRESS_NEXT_WINDOW, 32'h0);
  reg_expect(ADDRESS_NEXT_WINDOW, 32'h0, "NEXT_WINDOW written");
  reg_write(ADDRESS_NEXT_MODE, 32'hFFFF_FFFF);
  reg_expect(ADDRESS_NEXT_MODE, 32'h3, "NEXT_MODE written");
  reg_write(ADDRESS_NEXT_MODE, 32'h0);
  reg_expect(ADDRESS_NEXT_MODE, 32'h0, "NEXT_MODE written");

  // writes without effect
  foreach (read_only[i]) reg_write(read_only[i], 32'hFFFF_FFFF);
  foreach (unused[i]) reg_write(unused[i], 32'hFFFF_FFFF);
  reg_write(ADDRESS_CONTROL, 32'hFFFF_FFFE);
  reg_write(ADDRESS_STATUS, 32'hFFFF_FFFD);
  reg_expect(ADDRESS_ID, ID_VALUE, "ID after a write");
  reg_expect(ADDRESS_PARAMS, 32'(LANES), "PARAMS after a write");
  reg_expect(ADDRESS_CONTROL, 32'd0, "CONTROL after a write");
  foreach (unused[i]) reg_expect(unused[i], 32'd0, "unused address after a write");
  expect_settings(16'd0, 2'd0, 16'd256, 2'd0, 16'h0000, status[1:0], "settings after writes without effect");

  // invalid COMMITs set CFG_ERROR only, which clears by writing 1
  reg_write(ADDRESS_NEXT_WINDOW, 32'd4096);
  reg_write(ADDRESS_CONTROL, 32'd1);
  expect_settings(16'd4096, 2'd0, 16'd256, 2'd0, 16'h0000, {1'b1, status[0]}, "COMMIT of WINDOW 4096");
  reg_write(ADDRESS_STATUS, 32'h0);
  reg_write(ADDRESS_STATUS, 32'hFFFF_FFFD);
  reg_expect(ADDRESS_STATUS, {30'h0, 1'b1, status[0]}, "CFG_ERROR after writes of 0");
  reg_write(ADDRESS_STATUS, 32'h2);
  reg_expect(ADDRESS_STATUS, {31'h0, status[0]}, "CFG_ERROR cleared");
  reg_write(ADDRESS_NEXT_WINDOW, 32'd4095);
  reg_write(ADDRESS_NEXT_MODE, 32'd2);
  reg_write(ADDRESS_CONTROL, 32'd1);
  expect_settings(16'd4095, 2'd2, 16'd256, 2'd0, 16'h0000, {1'b1, status[0]}, "COMMIT of MODE 2");
  reg_write(ADDRESS_STATUS, 32'h2);
  reg_write(ADDRESS_NEXT_MODE, 32'd3);
  reg_write(ADDRESS_CONTROL, 32'd1);
  expect_settings(16'd4095, 2'd3, 16'd256, 2'd0, 16'h0000, {1'b1, status[0]}, "COMMIT of MODE 3");
  reg_write(ADDRESS_STATUS, 32'h2);
  reg_write(ADDRESS_NEXT_WINDOW, 32'hFFFF);
  reg_write(ADDRESS_NEXT_MODE, 32'd0);
  reg_write(ADDRESS_CONTROL, 32'd1);
  expect_settings(16'hFFFF, 2'd0, 16'd256, 2'd0, 16'h0000, {1'b1, status[0]}, "COMMIT of WINDOW 65535");
  reg_write(ADDRESS_STATUS, 32'h2);

  // valid COMMIT, then another one while CFG_PENDING, then an invalid one
  reg_write(ADDRESS_NEXT_WINDOW, 32'd4095);
  reg_write(ADDRESS_NEXT_MODE, 32'd1);
  reg_write(ADDRESS_CONTROL, 32'd1);
  expect_settings(16'd4095, 2'd1, 16'd256, 2'd0, 16'h0001, 2'd1, "COMMIT of WINDOW 4095 and MODE 1");
  wait_until($realtime + 320.0);
  reg_write(ADDRESS_NEXT_WINDOW, 32'd0);
  reg_write(ADDRESS_NEXT_MODE, 32'd0);
  reg_write(ADDRESS_CONTROL, 32'd1);
  expect_settings(16'd0, 2'd0, 16'd256, 2'd0, 16'h0002, 2'd1, "COMMIT while CFG_PENDING");
  reg_write(ADDRESS_NEXT_MODE, 32'd2);
  reg_write(ADDRESS_CONTROL, 32'd1);
  expect_settings(16'd0, 2'd2, 16'd256, 2'd0, 16'h0002, 2'd3, "invalid COMMIT while CFG_PENDING");
  reg_write(ADDRESS_STATUS, 32'h2);
  reg_write(ADDRESS_NEXT_MODE, 32'd0);
  wait_until($realtime + 400.0);
  release_marker(0);
  wait_marker_taken(0);
  wait_settings_taken("second COMMIT");
  expect_settings(16'd0, 2'd0, 16'd0, 2'd0, 16'h0202, 2'd0, "second COMMIT taken");

  reg_write(ADDRESS_NEXT_WINDOW, 32'd4095);
  commit_before_marker(1);
  wait_marker_taken(1);
  wait_settings_taken("COMMIT of WINDOW 4095");
  expect_settings(16'd4095, 2'd0, 16'd4095, 2'd0, 16'h0303, 2'd0, "WINDOW 4095 taken");

  // frames for other nodes, and responses, pass with HOP decremented or unchanged
  ring_send({32'h1, ADDRESS_CONTROL, 8'h45});
  ring_expect({32'h1, ADDRESS_CONTROL, 8'h44}, "write with HOP 5");
  ring_send({32'hDEAD_BEEF, ADDRESS_ID, 8'h3F});
  ring_expect({32'hDEAD_BEEF, ADDRESS_ID, 8'h3E}, "read with HOP 63");
  ring_send({32'h7, ADDRESS_NEXT_WINDOW, 8'h41});
  ring_expect({32'h7, ADDRESS_NEXT_WINDOW, 8'h40}, "write with HOP 1");
  ring_send({32'h1, ADDRESS_CONTROL, 8'hC0});
  ring_expect({32'h1, ADDRESS_CONTROL, 8'hC0}, "write response");
  ring_send({32'h1234_5678, ADDRESS_PARAMS, 8'h89});
  ring_expect({32'h1234_5678, ADDRESS_PARAMS, 8'h89}, "read response with HOP 9");
  ring_send({32'h0, ADDRESS_ID, 8'h80});
  ring_expect({32'h0, ADDRESS_ID, 8'h80}, "read response");

  // a partial frame cut by ring_in_first, and bytes after the sixth
  ring_send_byte(8'h40, 1'b1, 1'b0);
  ring_send_byte(ADDRESS_CONTROL, 1'b0, 1'b0);
  ring_send_byte(8'h01, 1'b0, 1'b0);
  ring_send({32'h0, ADDRESS_WINDOW, 8'h00});
  ring_expect({32'd4095, ADDRESS_WINDOW, 8'h80}, "read behind a partial frame");
  ring_send({32'h0, ADDRESS_ID, 8'h00});
  ring_send_byte(8'h40, 1'b0, 1'b0);
  ring_send_byte(ADDRESS_CONTROL, 1'b0, 1'b0);
  ring_send_byte(8'h01, 1'b0, 1'b0);
  ring_send({32'h0, ADDRESS_NEXT_MODE, 8'h00});
  ring_expect({ID_VALUE, ADDRESS_ID, 8'h80}, "read with extra bytes behind it");
  ring_expect({32'h0, ADDRESS_NEXT_MODE, 8'h80}, "read behind extra bytes");
  expect_settings(16'd4095, 2'd0, 16'd4095, 2'd0, 16'h0303, 2'd0, "settings after forwarded frames");

  // frames held back by a stalled ring_out come out whole and in order
  ring_out_hold = 1'b1;
  bytes = ring_bytes_taken;
  ring_send({32'h0, ADDRESS_ID, 8'h00});
  ring_send({32'h0, ADDRESS_PARAMS, 8'h00});
  ring_send({32'h5, ADDRESS_NEXT_WINDOW, 8'h42});
  ring_send({32'h0, ADDRESS_COMMITS, 8'h00});
  ring_send({32'h0, ADDRESS_WINDOW, 8'h00});
  wait_ring_cycles(300);
  ring_out_hold = 1'b0;
  ring_expect({ID_VALUE, ADDRESS_ID, 8'h80}, "held read of ID");
  ring_expect({32'(LANES), ADDRESS_PARAMS, 8'h80}, "held read of PARAMS");
  ring_expect({32'h5, ADDRESS_NEXT_WINDOW, 8'h41}, "held frame with HOP 2");
  ring_expect({32'h0303, ADDRESS_COMMITS, 8'h80}, "held read of COMMITS");
  ring_expect({32'd4095, ADDRESS_WINDOW, 8'h80}, "held read of WINDOW");

  // counters against the traffic, then cleared by any write
  wait_packets(4000, "regs traffic");
  wait_ring_cycles(50);
  check_counters('{});
  reg_write(ADDRESS_COLUMNS, 32'hFFFF_FFFF);
  reg_write(ADDRESS_CODED, 32'h0);
  reg_write(ADDRESS_UNCODED, 32'h8000_0000);
  reg_write(ADDRESS_PACKETS, 32'h1);
  reg_write(ADDRESS_FRAMING, 32'h5555_AAAA);
  reg_expect(ADDRESS_COLUMNS, 32'h0, "COLUMNS cleared");
  reg_expect(ADDRESS_CODED, 32'h0, "CODED cleared");
  reg_expect(ADDRESS_UNCODED, 32'h0, "UNCODED cleared");
  reg_expect(ADDRESS_PACKETS, 32'h0, "PACKETS cleared");
  reg_expect(ADDRESS_FRAMING, 32'h0, "FRAMING cleared");
  $display("BENCH PASS");
  $finish;
endtask

// commit: COMMITs before, at and after block boundaries, and 256 COMMITs while a block waits
task automatic test_commit();
  realtime taken [4];
  realtime resumed;
  int frames;

  pkt_ready_percent = 90;
  ret_gap_percent = 0;
  wait_ring_up();
  release_marker(1);
  wait_marker_taken(1);

  // first beam of block 2 offered 41 ns after the COMMIT: block 2 takes WINDOW 16
  reg_write(ADDRESS_NEXT_WINDOW, 32'd16);
  wait_marker_reached(2);
  commit_send(taken[0]);
  wait_until(taken[0] + 41.0);
  release_marker(2);
  commit_response();
  release_marker(3);
  wait_marker_taken(3);

  // first beam of block 4 offered 60 ns after the COMMIT: block 4 takes either
  reg_write(ADDRESS_NEXT_WINDOW, 32'd300);
  wait_marker_reached(4);
  commit_send(taken[1]);
  wait_until(taken[1] + 60.0);
  release_marker(4);
  commit_response();

  // after boundary 5, and 41 ns before boundary 6: block 5 keeps WINDOW 300, block 6 takes 1000
  reg_write(ADDRESS_NEXT_WINDOW, 32'd1000);
  wait_until(taken[1] + 310.0);
  release_marker(5);
  wait_marker_taken(5);
  wait_marker_reached(6);
  commit_send(taken[2]);
  wait_until(taken[2] + 41.0);
  release_marker(6);
  commit_response();

  // first beam of block 7 offered as the COMMIT is taken: block 7 takes either
  reg_write(ADDRESS_NEXT_WINDOW, 32'd2);
  wait_marker_reached(7);
  wait_until(taken[2] + 310.0);
  commit_send(taken[3]);
  release_marker(7);
  commit_response();

  // a burst of COMMITs while the stream waits: block 9 takes the last one
  wait_marker_reached(9);
  ring_gap_percent = 0;
  frames = ring_frames_taken;
  ring_send({32'd500, ADDRESS_NEXT_WINDOW, 8'h40});
  ring_send({32'd1, ADDRESS_NEXT_MODE, 8'h40});
  ring_send({32'h1, ADDRESS_CONTROL, 8'h40});
  ring_send({32'h1, ADDRESS_CONTROL, 8'h40});
  ring_send({32'd77, ADDRESS_NEXT_WINDOW, 8'h40});
  ring_send({32'd0, ADDRESS_NEXT_MODE, 8'h40});
  ring_send({32'h1, ADDRESS_CONTROL, 8'h40});
  ring_send({32'h1, ADDRESS_CONTROL, 8'h40});
  ring_send({32'h1, ADDRESS_CONTROL, 8'h40});
  ring_expect({32'd500, ADDRESS_NEXT_WINDOW, 8'hC0}, "burst");
  ring_expect({32'd1, ADDRESS_NEXT_MODE, 8'hC0}, "burst");
  ring_expect({32'h1, ADDRESS_CONTROL, 8'hC0}, "burst");
  ring_expect({32'h1, ADDRESS_CONTROL, 8'hC0}, "burst");
  ring_expect({32'd77, ADDRESS_NEXT_WINDOW, 8'hC0}, "burst");
  ring_expect({32'd0, ADDRESS_NEXT_MODE, 8'hC0}, "burst");
  ring_expect({32'h1, ADDRESS_CONTROL, 8'hC0}, "burst");
  ring_expect({32'h1, ADDRESS_CONTROL, 8'hC0}, "burst");
  ring_expect({32'h1, ADDRESS_CONTROL, 8'hC0}, "burst");
  ring_gap_percent = 30;
  wait_until(ring_frame_time[(frames + 8) % 4096] + 160.0);
  release_marker(9);
  wait_marker_taken(9);
  wait_settings_taken("last COMMIT of the burst");
  expect_settings(16'd77, 2'd0, 16'd77, 2'd0, 16'h0909, 2'd0, "settings after the last COMMIT of the burst");

  // Uncoded blocks 10 and 11 keep both symbol banks while the hub waits, and block 12 waits in
  // the intake with COMMIT 11. After 256 more COMMITs the number is 11 again, and the report of
  // block 12 must not clear CFG_PENDING. Block 13 then takes the newest bundle.
  reg_write(ADDRESS_NEXT_WINDOW, 32'd300);
  reg_write(ADDRESS_NEXT_MODE, 32'd1);
  commit_before_marker(10);
  wait_marker_taken(10);
  pkt_hold = 1'b1;
  release_marker(11);
  wait_marker_taken(11);
  reg_write(ADDRESS_NEXT_WINDOW, 32'd104);
  commit_before_marker(12);
  expect_block_waiting(12, "commit");
  reg_write(ADDRESS_NEXT_WINDOW, 32'd2255);
  commit_burst(256);
  expect_settings(16'd2255, 2'd1, 16'd300, 2'd1, 16'h0A0B, 2'd1, "256 COMMITs with block 12 waiting");
  pkt_hold = 1'b0;
  resumed = $realtime;
  wait_packets_at_least(12, 8000, "commit: block 10 after the hub resumes");
  wait_until(resumed + 3000.0);
  expect_settings(16'd2255, 2'd1, 16'd104, 2'd1, 16'h0B0B, 2'd1, "report of block 12, which took the older COMMIT 11");
  release_marker(WAITING_MARKER + 12);
  release_marker(13);
  wait_marker_taken(13);
  wait_settings_taken("COMMIT 11 after 256 COMMITs");
  expect_settings(16'd2255, 2'd1, 16'd2255, 2'd1, 16'h0B0B, 2'd0, "block 13 took the newest COMMIT 11");
  finish_run('{});
endtask

// mixed: coded and uncoded full blocks back to back, and the column rate over them
task automatic test_mixed();
  real column_cycles;

  pkt_ready_percent = 100;
  ret_gap_percent = 0;
  wait_packets(20000, "mixed traffic");
  if (column_start_cycle.size() != 32) fail($sformatf("mixed: %0d columns taken in sixteen blocks", column_start_cycle.size()));
  // blocks 3 to 14, as in the workload run
  column_cycles = real'(column_start_cycle[30] - column_start_cycle[6]) / 24.0;
  $display("FIGURE mixed_column_cycles %0.2f", column_cycles);
  if (column_cycles * LANES > 768.0) fail($sformatf("%0.2f cycles a column with uncoded blocks at %0d lanes, over 768 / LANES", column_cycles, LANES));
  finish_run('{});
endtask

// counters: counts against events, and clears within event streams
task automatic test_counters();
  realtime taken [3];
  realtime answered [3];
  logic [31:0] value;

  pkt_ready_percent = 100;
  ret_gap_percent = 0;
  wait_ring_up();
  wait_marker_reached(2);
  wait_packets_at_least(3, 4000, "counters checkpoint");
  read_after_event(ADDRESS_PACKETS, packet_time[2], value);
  if (value !== 32'd3) fail($sformatf("PACKETS reads %0d 40 clk_ring cycles after the third packet", value));
  reg_expect(ADDRESS_COLUMNS, 32'd4, "COLUMNS at the checkpoint");
  reg_expect(ADDRESS_CODED, 32'd1, "CODED at the checkpoint");
  reg_expect(ADDRESS_UNCODED, 32'd1, "UNCODED at the checkpoint");
  reg_expect(ADDRESS_PACKETS, 32'd3, "PACKETS at the checkpoint");
  reg_expect(ADDRESS_FRAMING, 32'd20, "FRAMING at the checkpoint");
  release_marker(2);

  while (framing_time.size() < 420) @(posedge clk_core);
  clear_counter(ADDRESS_FRAMING, 32'hFFFF_FFFF, taken[0], answered[0]);
  while (column_time.size() < 7) @(posedge clk_core);
  clear_counter(ADDRESS_COLUMNS, 32'h0, taken[1], answered[1]);
  while (segment_packets < 5) @(posedge clk_core);
  clear_counter(ADDRESS_PACKETS, 32'h1234_5678, taken[2], answered[2]);

  wait_packets(4000, "counters traffic");
  repeat (400) @(posedge clk_core);
  wait_ring_cycles(50);
  check_cleared(ADDRESS_FRAMING, 2, taken[0], answered[0]);
  check_cleared(ADDRESS_COLUMNS, 0, taken[1], answered[1]);
  check_cleared(ADDRESS_PACKETS, 1, taken[2], answered[2]);
  finish_run('{ADDRESS_COLUMNS, ADDRESS_PACKETS, ADDRESS_FRAMING});
endtask
