// Four-state reset check of ric for Icarus Verilog

module ric_reset_x_tb;

  localparam real CORE_PERIOD_NS = 1.25;
  localparam real RING_PERIOD_NS = 10.0;
  localparam real RING_PHASE_NS = 3.33;
  localparam real STROBE_NS = 0.125;
  localparam real STROBE_PHASE_NS = 0.05;
  localparam real CORE_OFF_EDGE_NS = 0.3;
  localparam real RING_OFF_EDGE_NS = 3.1;
  localparam real WATCHDOG_NS = 40000.0;

  localparam int RESET_CYCLES = 20;
  localparam int RUN_CORE_CYCLES = 600;
  localparam int ALONE_CORE_CYCLES = 400;
  localparam int TRAFFIC_CORE_CYCLES = 4000;
  localparam int TRAFFIC_PACKETS = 3;
  localparam int RING_WAIT_CYCLES = 100;
  localparam int HUB_WAIT_CYCLES = 50;
  localparam int FAULTS_SHOWN = 20;

  localparam int OUTPUTS = 9;
  localparam int RET_READY = 0;
  localparam int PKT_VALID = 1;
  localparam int PKT_LAST = 2;
  localparam int PKT_DATA = 3;
  localparam int RING_IN_READY = 4;
  localparam int RING_OUT_VALID = 5;
  localparam int RING_OUT_FIRST = 6;
  localparam int RING_OUT_DATA = 7;
  localparam int SCAN_OUT = 8;

  // read of ID at hop 0
  localparam logic [47:0] READ_ID = 48'h0;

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

  // clocks
  always #(CORE_PERIOD_NS / 2.0) clk_core = !clk_core;

  initial begin
    #(RING_PHASE_NS);
    forever begin
      clk_ring = !clk_ring;
      #(RING_PERIOD_NS / 2.0);
    end
  end

  // Each domain is in reset from the second rising edge after its pin falls
  // until the second rising edge after it rises, as the interface defines it.
  // These flops follow that definition from the pins, not from the design.
  logic core_stage1 = 1'b1;
  logic core_stage2 = 1'b1;
  logic core_entered = 1'b0;
  logic ring_stage1 = 1'b1;
  logic ring_stage2 = 1'b1;
  logic ring_entered = 1'b0;

  always @(posedge clk_core) begin
    core_stage1 <= rst_core_n;
    core_stage2 <= core_stage1;
    if (!core_stage1) begin
      core_entered <= 1'b1;
    end
  end

  always @(posedge clk_ring) begin
    ring_stage1 <= rst_ring_n;
    ring_stage2 <= ring_stage1;
    if (!ring_stage1) begin
      ring_entered <= 1'b1;
    end
  end

  // counts by output
  int samples [OUTPUTS];
  int reset_samples [OUTPUTS];
  int high_samples [OUTPUTS];
  int unknown_samples [OUTPUTS];
  int offered_in_reset [OUTPUTS];
  int faults = 0;
  string phase = "none";

  function automatic string output_name(input int index);
    case (index)
      RET_READY: return "ret_ready";
      PKT_VALID: return "pkt_valid";
      PKT_LAST: return "pkt_last";
      PKT_DATA: return "pkt_data";
      RING_IN_READY: return "ring_in_ready";
      RING_OUT_VALID: return "ring_out_valid";
      RING_OUT_FIRST: return "ring_out_first";
      RING_OUT_DATA: return "ring_out_data";
      default: return "scan_out";
    endcase
  endfunction

  function automatic string output_domain(input int index);
    case (index)
      RET_READY, PKT_VALID, PKT_LAST, PKT_DATA: return "core";
      RING_IN_READY, RING_OUT_VALID, RING_OUT_FIRST, RING_OUT_DATA: return "ring";
      default: return "tied";
    endcase
  endfunction

  function automatic void fault(input string message);
    faults++;
    if (faults <= FAULTS_SHOWN) begin
      $display("FAULT %0.3f ns phase %s: %s", $realtime, phase, message);
    end
  endfunction

  // Runs of bad samples are reported once, where they begin and end.
  logic failing [OUTPUTS];

  function automatic void sample_fault(input int index, input logic bad, input string message);
    if (bad && !failing[index]) begin
      fault(message);
    end else if (!bad && failing[index] && faults <= FAULTS_SHOWN) begin
      $display("CLEAR %0.3f ns phase %s: %s", $realtime, phase, output_name(index));
    end
    failing[index] = bad;
  endfunction

  // A control output must be known once its domain has entered reset, and a
  // handshake must be low while the domain is in reset.
  function automatic void check_control(input int index, input logic [7:0] value, input logic checked,
                                        input logic in_reset, input logic handshake);
    logic unknown;
    logic offered;
    string message;

    unknown = $isunknown(value);
    offered = !unknown && value != 8'd0 && in_reset && handshake;
    message = "";
    if (offered && !failing[index]) begin
      message = $sformatf("%s is high while its domain is in reset", output_name(index));
    end else if (unknown && !failing[index] && index == SCAN_OUT) begin
      message = $sformatf("%s is %b", output_name(index), value);
    end else if (unknown && !failing[index]) begin
      message = $sformatf("%s is %b", output_name(index), value[0]);
    end
    if (checked) begin
      samples[index]++;
      if (in_reset) begin
        reset_samples[index]++;
      end
      if (unknown) begin
        unknown_samples[index]++;
      end else if (value != 8'd0) begin
        high_samples[index]++;
      end
      if (offered) begin
        offered_in_reset[index]++;
      end
      sample_fault(index, unknown || offered, message);
    end
  endfunction

  // data must be known whenever its valid is high
  function automatic void check_data(input int index, input logic [63:0] value, input logic valid,
                                     input logic checked, input logic in_reset);
    logic unknown;

    unknown = $isunknown(value);
    if (checked && valid === 1'b1) begin
      samples[index]++;
      high_samples[index]++;
      if (in_reset) begin
        reset_samples[index]++;
      end
      if (unknown) begin
        unknown_samples[index]++;
      end
      sample_fault(index, unknown, unknown && !failing[index]
                                   ? $sformatf("%s is %h while valid is high", output_name(index), value) : "");
    end else begin
      sample_fault(index, 1'b0, "");
    end
  endfunction

  // Strobes fall between the edges of both clocks, ten to a core cycle.
  initial begin
    for (int i = 0; i < OUTPUTS; i++) begin
      samples[i] = 0;
      reset_samples[i] = 0;
      high_samples[i] = 0;
      unknown_samples[i] = 0;
      offered_in_reset[i] = 0;
      failing[i] = 1'b0;
    end
    #(STROBE_PHASE_NS);
    forever begin
      check_control(RET_READY, {7'd0, ret_ready}, core_entered, !core_stage2, 1'b1);
      check_control(PKT_VALID, {7'd0, pkt_valid}, core_entered, !core_stage2, 1'b1);
      check_control(PKT_LAST, {7'd0, pkt_last}, core_entered, !core_stage2, 1'b0);
      check_data(PKT_DATA, pkt_data, pkt_valid, core_entered, !core_stage2);
      check_control(RING_IN_READY, {7'd0, ring_in_ready}, ring_entered, !ring_stage2, 1'b1);
      check_control(RING_OUT_VALID, {7'd0, ring_out_valid}, ring_entered, !ring_stage2, 1'b1);
      check_control(RING_OUT_FIRST, {7'd0, ring_out_first}, ring_entered, !ring_stage2, 1'b0);
      check_data(RING_OUT_DATA, {56'd0, ring_out_data}, ring_out_valid, ring_entered, !ring_stage2);
      check_control(SCAN_OUT, scan_out, core_entered || ring_entered, 1'b0, 1'b0);
      #(STROBE_NS);
    end
  end

  // Transfers are counted at the falling edge, where valid and ready already
  // hold what the next rising edge takes.
  int ready_seen = 0;
  int words_sent = 0;
  int restart_words = 0;
  int block_packets = 0;
  int packet_words = 0;
  int bytes_returned = 0;

  always @(negedge clk_core) begin
    if (ret_ready === 1'b1) begin
      ready_seen++;
    end
    if (core_stage2 !== 1'b1) begin
      packet_words = 0;
    end
    if (pkt_valid === 1'b1 && pkt_ready === 1'b1) begin
      words_sent++;
      packet_words++;
      if (pkt_last === 1'b1) begin
        if (packet_words == 1 && pkt_data[7:0] === 8'hC3) begin
          restart_words++;
        end else begin
          block_packets++;
        end
        packet_words = 0;
      end
    end
  end

  // Beams and packet words for the comparison with the model, by core
  // segment. A segment starts as rst_core_n rises. A beam taken while the pin
  // is low is left out, because the reset discards it.
  int segment = -1;

  always @(posedge rst_core_n) begin
    segment++;
  end

  always @(posedge clk_core) begin
    if (ret_valid === 1'b1 && ret_ready === 1'b1 && rst_core_n === 1'b1) begin
      $display("BEAM %0d %0d %0d %012h %06h", segment, ret_first, ret_count, ret_range, ret_intensity);
    end
    if (pkt_valid === 1'b1 && pkt_ready === 1'b1) begin
      $display("WORD %0d %0d %016h", segment, pkt_last, pkt_data);
    end
  end

  always @(negedge clk_ring) begin
    if (ring_out_valid === 1'b1 && ring_out_ready === 1'b1) begin
      bytes_returned++;
    end
  end

  // Beams are offered at the falling edge, one a cycle while the stream is
  // on, and beam 0 of every column carries ret_first.
  logic beams_on = 1'b0;
  logic beam_offered = 1'b0;
  int beam_index = 0;
  int beams_taken = 0;

  always @(negedge clk_core) begin
    if (beam_offered) begin
      beam_index++;
      beams_taken++;
    end
    ret_valid = beams_on;
    ret_first = beam_index % 128 == 0;
    ret_count = 2'(3 - (beam_index % 7 == 3) - (beam_index % 11 == 5));
    for (int k = 0; k < 3; k++) begin
      ret_range[16*k +: 16] = 16'(2000 + 150 * k + 37 * beam_index + (beam_index * beam_index) % 61);
      ret_intensity[8*k +: 8] = 8'(40 + 9 * k + (beam_index * 13) % 29);
    end
    #(CORE_OFF_EDGE_NS / 3.0);
    beam_offered = ret_valid === 1'b1 && ret_ready === 1'b1;
  end

  task automatic wait_packets(input int count, input int cycles, input string what);
    int waited;

    waited = 0;
    while (block_packets < count && waited < cycles) begin
      @(posedge clk_core);
      waited++;
    end
    if (block_packets < count) begin
      fault($sformatf("%s: %0d of %0d block packets", what, block_packets, count));
    end
  endtask

  // ring frames
  task automatic ring_frame(input logic [47:0] frame);
    logic ready;
    int waited;

    for (int i = 0; i < 6; i++) begin
      @(negedge clk_ring);
      ring_in_valid = 1'b1;
      ring_in_first = i == 0;
      ring_in_data = frame[8*i +: 8];
      ready = ring_in_ready;
      waited = 0;
      while (ready !== 1'b1 && waited < RING_WAIT_CYCLES) begin
        @(negedge clk_ring);
        ready = ring_in_ready;
        waited++;
      end
      if (ready !== 1'b1) begin
        fault($sformatf("ring byte %0d of a frame was never taken", i));
      end
    end
    @(negedge clk_ring);
    ring_in_valid = 1'b0;
    ring_in_first = 1'b0;
    ring_in_data = '0;
  endtask

  task automatic ring_read(input string what);
    int start_count;
    int waited;

    start_count = bytes_returned;
    ring_frame(READ_ID);
    waited = 0;
    while (bytes_returned - start_count < 6 && waited < RING_WAIT_CYCLES) begin
      @(negedge clk_ring);
      waited++;
    end
    if (bytes_returned - start_count != 6) begin
      fault($sformatf("%s: %0d of 6 response bytes", what, bytes_returned - start_count));
    end
  endtask

  // the core must restart: ret_ready rises and the restart word leaves
  task automatic expect_restart(input int ready_before, input int restart_before);
    if (ready_seen == ready_before) begin
      fault("ret_ready never rose after the core reset");
    end
    if (restart_words - restart_before != 1) begin
      fault($sformatf("%0d restart words after the core reset", restart_words - restart_before));
    end
  endtask

  task automatic begin_phase(input string name);
    phase = name;
    $display("PHASE %s from %0.3f ns", name, $realtime);
  endtask

  // stimulus
  int ready_before;
  int restart_before;
  int waited;

  initial begin
    // Both pins are low from the start, and neither neighbour takes output
    // until a while after the release. The core leaves reset first and waits
    // for settings from the ring side, which is still in reset.
    begin_phase("both");
    ready_before = ready_seen;
    restart_before = restart_words;
    #30.3 rst_core_n = 1'b1;
    #179.8 rst_ring_n = 1'b1;
    wait (ring_stage2 === 1'b1);
    repeat (HUB_WAIT_CYCLES) @(posedge clk_core);
    #(CORE_OFF_EDGE_NS) pkt_ready = 1'b1;
    @(posedge clk_ring);
    #(RING_OFF_EDGE_NS) ring_out_ready = 1'b1;
    ring_read("ring read after both resets");
    repeat (RUN_CORE_CYCLES) @(posedge clk_core);
    expect_restart(ready_before, restart_before);

    // a first block with no previous firing, and coded blocks behind it
    begin_phase("traffic");
    beams_on = 1'b1;
    wait_packets(TRAFFIC_PACKETS, TRAFFIC_CORE_CYCLES, "traffic after both resets");

    // core alone, in the middle of a packet and with a ring read across it
    begin_phase("core-alone");
    waited = 0;
    while (!(pkt_valid === 1'b1 && packet_words >= 4) && waited < TRAFFIC_CORE_CYCLES) begin
      @(posedge clk_core);
      waited++;
    end
    if (packet_words < 4) begin
      fault("no packet in flight for the core reset");
    end
    fork
      ring_read("ring read across the core reset");
    join_none
    @(posedge clk_core);
    #(CORE_OFF_EDGE_NS) pkt_ready = 1'b0;
    @(posedge clk_core);
    #(CORE_OFF_EDGE_NS) rst_core_n = 1'b0;
    ready_before = ready_seen;
    restart_before = restart_words;
    repeat (RESET_CYCLES) @(posedge clk_core);
    #(CORE_OFF_EDGE_NS) rst_core_n = 1'b1;
    repeat (HUB_WAIT_CYCLES) @(posedge clk_core);
    #(CORE_OFF_EDGE_NS) pkt_ready = 1'b1;
    repeat (ALONE_CORE_CYCLES) @(posedge clk_core);
    expect_restart(ready_before, restart_before);

    // ring alone, with beams still flowing
    begin_phase("ring-alone");
    @(posedge clk_ring);
    #(RING_OFF_EDGE_NS) rst_ring_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk_ring);
    #(RING_OFF_EDGE_NS) rst_ring_n = 1'b1;
    wait (ring_stage2 === 1'b1);
    ring_read("ring read after the ring reset");
    wait_packets(block_packets + 1, TRAFFIC_CORE_CYCLES, "traffic after the ring reset");
    repeat (ALONE_CORE_CYCLES) @(posedge clk_core);

    report();
    $finish;
  end

  initial begin
    #(WATCHDOG_NS);
    $display("FAULT %0.3f ns phase %s: watchdog", $realtime, phase);
    $display("RESET_X FAIL watchdog");
    $finish;
  end

  // report
  task automatic report();
    int failed;

    failed = 0;
    for (int i = 0; i < OUTPUTS; i++) begin
      if (unknown_samples[i] != 0 || offered_in_reset[i] != 0 || samples[i] == 0) begin
        failed++;
      end
      $display("CHECK %-14s %-4s samples %6d in-reset %5d high %6d unknown %5d offered-in-reset %5d %s",
               output_name(i), output_domain(i), samples[i], reset_samples[i], high_samples[i],
               unknown_samples[i], offered_in_reset[i],
               (unknown_samples[i] == 0 && offered_in_reset[i] == 0 && samples[i] != 0) ? "PASS" : "FAIL");
    end
    $display("TRAFFIC beams %0d packet words %0d block packets %0d restart words %0d ring bytes returned %0d",
             beams_taken, words_sent, block_packets, restart_words, bytes_returned);
    if (faults == 0 && failed == 0) begin
      $display("RESET_X PASS %0d outputs at %0.3f ns", OUTPUTS, $realtime);
    end else begin
      $display("RESET_X FAIL %0d faults %0d outputs failed at %0.3f ns", faults, failed, $realtime);
    end
  endtask

endmodule
