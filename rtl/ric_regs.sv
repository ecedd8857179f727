// Register map of the control ring. A valid COMMIT copies the pending settings with the next
// commit number into the held bundle, which the settings crossing sends to the core, and the
// core's report of what it took drives the read-back. CFG_PENDING clears on the report of a
// block that took the newest held bundle: the report's number matches and the bundle was still
// the core's freshest when the report left, so a late report of an older bundle with the same
// number (after a ring reset or 256 COMMITs) leaves it set. Event counts from the
// core add into saturating counters that any write clears.
module ric_regs
  import ric_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        reg_valid,
  input  logic        reg_write,
  input  logic [7:0]  reg_address,
  input  logic [31:0] reg_write_data,
  output logic [31:0] reg_read_data,
  output logic        held_update,
  output logic [7:0]  held_commit,
  output logic [15:0] held_window,
  output logic [1:0]  held_mode,
  input  logic        report_valid,
  input  logic [7:0]  report_commit,
  input  logic [15:0] report_window,
  input  logic [1:0]  report_mode,
  input  logic        report_fresh,
  input  logic        count_valid,
  input  logic [6:0]  count_columns,
  input  logic [6:0]  count_framing,
  input  logic [6:0]  count_coded,
  input  logic [6:0]  count_uncoded,
  input  logic [6:0]  count_packets
);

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

  localparam int COUNTERS = 5;

  logic [15:0] next_window;
  logic [1:0] next_mode;
  logic cfg_pending;
  logic cfg_error;
  logic [COUNTERS-1:0][31:0] counter;

  logic write_access;
  logic commit_request;
  logic commit_in_range;
  logic report_matches;
  logic [COUNTERS-1:0][7:0] counter_address;
  logic [COUNTERS-1:0][6:0] count;
  logic [COUNTERS-1:0] counter_clear;
  logic [COUNTERS-1:0][31:0] counter_base;
  logic [COUNTERS-1:0][32:0] counter_sum;

  // write decode
  assign write_access = reg_valid && reg_write;
  assign commit_request = write_access && reg_address == ADDRESS_CONTROL && reg_write_data[0];
  assign commit_in_range = next_window <= WINDOW_MAX && next_mode <= MODE_MAX;
  assign report_matches = report_valid && report_fresh && report_commit == held_commit;

  // pending settings
  always_ff @(posedge clk) begin
    if (rst) begin
      next_window <= WINDOW_RESET;
      next_mode <= MODE_RESET;
    end else if (write_access) begin
      if (reg_address == ADDRESS_NEXT_WINDOW) begin
        next_window <= reg_write_data[15:0];
      end
      if (reg_address == ADDRESS_NEXT_MODE) begin
        next_mode <= reg_write_data[1:0];
      end
    end
  end

  // commit and status
  always_ff @(posedge clk) begin
    if (rst) begin
      held_update <= 1'b0;
      held_commit <= 8'd0;
      held_window <= WINDOW_RESET;
      held_mode <= MODE_RESET;
      cfg_pending <= 1'b1;
      cfg_error <= 1'b0;
    end else begin
      held_update <= commit_request && commit_in_range;

      if (commit_request && commit_in_range) begin
        held_commit <= held_commit + 8'd1;
        held_window <= next_window;
        held_mode <= next_mode;
      end

      if (commit_request && commit_in_range) begin
        cfg_pending <= 1'b1;
      end else if (report_matches) begin
        cfg_pending <= 1'b0;
      end

      if (commit_request && !commit_in_range) begin
        cfg_error <= 1'b1;
      end else if (write_access && reg_address == ADDRESS_STATUS && reg_write_data[1]) begin
        cfg_error <= 1'b0;
      end
    end
  end

  // event counters
  assign counter_address = {ADDRESS_FRAMING, ADDRESS_PACKETS, ADDRESS_UNCODED, ADDRESS_CODED,
                            ADDRESS_COLUMNS};
  assign count = {count_framing, count_packets, count_uncoded, count_coded, count_columns};

  // A count that arrives with the clearing write is added to zero, so it is not lost.
  for (genvar k = 0; k < COUNTERS; k++) begin : counters
    assign counter_clear[k] = write_access && reg_address == counter_address[k];
    assign counter_base[k] = counter_clear[k] ? 32'd0 : counter[k];
    assign counter_sum[k] = {1'b0, counter_base[k]} + {26'd0, count_valid ? count[k] : 7'd0};

    always_ff @(posedge clk) begin
      if (rst) begin
        counter[k] <= 32'd0;
      end else if (counter_sum[k][32]) begin
        counter[k] <= 32'hFFFF_FFFF;
      end else begin
        counter[k] <= counter_sum[k][31:0];
      end
    end
  end

  // read data
  always_comb begin
    case (reg_address)
      ADDRESS_ID: reg_read_data = RIC_ID;
      ADDRESS_PARAMS: reg_read_data = 32'(LANES);
      ADDRESS_STATUS: reg_read_data = {30'd0, cfg_error, cfg_pending};
      ADDRESS_NEXT_WINDOW: reg_read_data = {16'd0, next_window};
      ADDRESS_NEXT_MODE: reg_read_data = {30'd0, next_mode};
      ADDRESS_WINDOW: reg_read_data = {16'd0, report_window};
      ADDRESS_MODE: reg_read_data = {30'd0, report_mode};
      ADDRESS_COMMITS: reg_read_data = {16'd0, report_commit, held_commit};
      ADDRESS_COLUMNS: reg_read_data = counter[0];
      ADDRESS_CODED: reg_read_data = counter[1];
      ADDRESS_UNCODED: reg_read_data = counter[2];
      ADDRESS_PACKETS: reg_read_data = counter[3];
      ADDRESS_FRAMING: reg_read_data = counter[4];
      default: reg_read_data = 32'd0;
    endcase
  end

endmodule
