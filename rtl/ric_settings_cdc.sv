// Settings crossing from the ring registers to the core, and the core's report of the settings
// it took back to the ring. Each direction copies its held values into a bundle register while
// request and acknowledge are both low and then raises request. The far side captures on the
// synchronized rising edge of request and returns request itself as the acknowledge. The core
// asks for a resend until it has a bundle after its reset, and a ring reset sends the reset
// settings. A bundle is fresh from its capture until the next capture or ring reset, and the
// report says whether the block it describes took a bundle that was still fresh when the report
// left, so that only the newest held bundle can clear CFG_PENDING, whatever its number.
module ric_settings_cdc
  import ric_pkg::*;
(
  input  logic        clk_ring,
  input  logic        ring_rst,
  input  logic        held_update,
  input  logic [7:0]  held_commit,
  input  logic [15:0] held_window,
  input  logic [1:0]  held_mode,
  output logic        report_valid,
  output logic [7:0]  report_commit,
  output logic [15:0] report_window,
  output logic [1:0]  report_mode,
  output logic        report_fresh,
  input  logic        clk_core,
  input  logic        core_rst,
  input  logic        ring_rst_core,
  output logic        cfg_loaded,
  output logic [7:0]  cfg_commit,
  output logic [15:0] cfg_window,
  output logic [1:0]  cfg_mode,
  output logic        cfg_fresh,
  output logic        cfg_stale,
  input  logic        cfg_take,
  input  logic [7:0]  use_commit,
  input  logic [15:0] use_window,
  input  logic [1:0]  use_mode,
  input  logic        use_fresh
);

  // ring side, settings out
  logic settings_request;
  logic settings_pending;
  logic [7:0] settings_commit;
  logic [15:0] settings_window;
  logic [1:0] settings_mode;
  logic settings_ack_ring;
  logic loaded_ring;
  logic settings_start;

  // core side, settings in
  logic settings_request_core;
  logic settings_ack;
  logic settings_capture;

  // core side, report out
  logic report_request;
  logic report_pending;
  logic [7:0] report_bundle_commit;
  logic [15:0] report_bundle_window;
  logic [1:0] report_bundle_mode;
  logic report_bundle_fresh;
  logic report_ack_core;
  logic report_start;

  // ring side, report in
  logic report_request_ring;
  logic report_ack;
  logic report_capture;

  // synchronizers into the ring domain
  ric_sync u_settings_ack_sync (
    .clk(clk_ring),
    .d(settings_ack),
    .q(settings_ack_ring)
  );

  ric_sync u_loaded_sync (
    .clk(clk_ring),
    .d(cfg_loaded),
    .q(loaded_ring)
  );

  ric_sync u_report_request_sync (
    .clk(clk_ring),
    .d(report_request),
    .q(report_request_ring)
  );

  // synchronizers into the core domain
  ric_sync u_settings_request_sync (
    .clk(clk_core),
    .d(settings_request),
    .q(settings_request_core)
  );

  ric_sync u_report_ack_sync (
    .clk(clk_core),
    .d(report_ack),
    .q(report_ack_core)
  );

  // settings sender
  assign settings_start = !ring_rst && !settings_request && !settings_ack_ring
                          && (settings_pending || held_update || !loaded_ring);

  always_ff @(posedge clk_ring) begin
    if (ring_rst) begin
      settings_request <= 1'b0;
      settings_pending <= 1'b1;
    end else begin
      if (settings_start) begin
        settings_request <= 1'b1;
      end else if (settings_ack_ring) begin
        settings_request <= 1'b0;
      end
      settings_pending <= (held_update || settings_pending) && !settings_start;
    end
  end

  always_ff @(posedge clk_ring) begin
    if (settings_start) begin
      settings_commit <= held_commit;
      settings_window <= held_window;
      settings_mode <= held_mode;
    end
  end

  // settings receiver
  // The acknowledge has no reset and follows the request in either reset, so a reset of one
  // side can neither repeat a transfer nor leave the other side waiting.
  always_ff @(posedge clk_core) begin
    settings_ack <= settings_request_core;
  end

  assign settings_capture = settings_request_core && !settings_ack;

  // A capture or a ring reset makes every bundle taken before it stale.
  assign cfg_stale = settings_capture || ring_rst_core;

  always_ff @(posedge clk_core) begin
    if (core_rst || ring_rst_core) begin
      cfg_fresh <= 1'b0;
    end else if (settings_capture) begin
      cfg_fresh <= 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      cfg_loaded <= 1'b0;
      cfg_commit <= 8'd0;
      cfg_window <= WINDOW_RESET;
      cfg_mode <= MODE_RESET;
    end else if (settings_capture) begin
      cfg_loaded <= 1'b1;
      cfg_commit <= settings_commit;
      cfg_window <= settings_window;
      cfg_mode <= settings_mode;
    end
  end

  // report sender
  // A core reset leaves the request alone, because it can be shorter than a round trip through
  // the ring clock and a request cut by it could let the bundle change under a late capture.
  assign report_start = !ring_rst_core && !report_request && !report_ack_core && report_pending;

  always_ff @(posedge clk_core) begin
    if (ring_rst_core) begin
      report_request <= 1'b0;
    end else if (report_start) begin
      report_request <= 1'b1;
    end else if (report_ack_core) begin
      report_request <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      report_pending <= 1'b0;
    end else begin
      report_pending <= cfg_take || (report_pending && !report_start);
    end
  end

  always_ff @(posedge clk_core) begin
    if (report_start) begin
      report_bundle_commit <= use_commit;
      report_bundle_window <= use_window;
      report_bundle_mode <= use_mode;
      report_bundle_fresh <= use_fresh && !cfg_stale;
    end
  end

  // report receiver
  always_ff @(posedge clk_ring) begin
    report_ack <= report_request_ring;
  end

  assign report_capture = report_request_ring && !report_ack;

  always_ff @(posedge clk_ring) begin
    if (ring_rst) begin
      report_valid <= 1'b0;
      report_commit <= 8'd0;
      report_window <= WINDOW_RESET;
      report_mode <= MODE_RESET;
      report_fresh <= 1'b0;
    end else begin
      report_valid <= report_capture;
      if (report_capture) begin
        report_commit <= report_bundle_commit;
        report_window <= report_bundle_window;
        report_mode <= report_bundle_mode;
        report_fresh <= report_bundle_fresh;
      end
    end
  end

endmodule
