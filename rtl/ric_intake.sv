// Takes beams from the return port, frames them into columns and blocks, and
// matches every return to the nearest range of the same beam in the previous
// firing. A three-entry queue behind the port registers lets ret_ready come
// from a flop. Every queued beam carries the settings seen at the edge that
// took it, so a block uses the settings present at its boundary even when its
// beam 0 waits in the queue for a symbol bank. A queued beam's settings stay
// fresh until the core captures a newer bundle or the ring side is reset, and
// the block's report carries that mark.

module ric_intake
  import ric_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        port_rst,

  input  logic        ret_valid,
  output logic        ret_ready,
  input  logic        ret_first,
  input  logic [1:0]  ret_count,
  input  logic [47:0] ret_range,
  input  logic [23:0] ret_intensity,

  input  logic        cfg_loaded,
  input  logic [7:0]  cfg_commit,
  input  logic [15:0] cfg_window,
  input  logic [1:0]  cfg_mode,
  input  logic        cfg_fresh,
  input  logic        cfg_stale,
  output logic        cfg_take,
  output logic [7:0]  use_commit,
  output logic [15:0] use_window,
  output logic [1:0]  use_mode,
  output logic        use_fresh,

  input  logic        feed_release,
  input  logic        feed_release_bank,
  input  logic        raw_release,
  input  logic        raw_release_bank,

  output logic        start_bank,
  output logic [15:0] start_number,
  output logic        start_restart,

  output logic        issue_valid,
  output logic [6:0]  issue_pos,

  input  logic [1:0]  prev_count,
  input  logic [47:0] prev_range,

  output logic        match_valid,
  output logic [6:0]  match_pos,
  output logic        match_column,
  output logic        match_bank,
  output logic [1:0]  match_count,
  output logic [47:0] match_range,
  output logic [23:0] match_intensity,
  output logic [5:0]  match_code,
  output logic [47:0] match_near,

  output logic        ev_framing
);

  localparam int QUEUE_DEPTH = 3;
  localparam logic [6:0] LAST_POS = 7'(BEAMS - 1);

  typedef struct packed {
    logic        first;
    logic [1:0]  count;
    logic [47:0] range;
    logic [23:0] intensity;
    logic [7:0]  commit;
    logic [15:0] window;
    logic [1:0]  mode;
  } entry_t;

  // port registers
  logic   accepting;
  logic   port_valid;
  entry_t port_entry;
  logic   port_fresh;

  assign ret_ready = accepting && !port_rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= ret_valid && ret_ready;
    end
  end

  always_ff @(posedge clk) begin
    port_entry.first <= ret_first;
    port_entry.count <= ret_count;
    port_entry.range <= ret_range;
    port_entry.intensity <= ret_intensity;
    port_entry.commit <= cfg_commit;
    port_entry.window <= cfg_window;
    port_entry.mode <= cfg_mode;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      port_fresh <= 1'b0;
    end else begin
      port_fresh <= cfg_fresh && !cfg_stale;
    end
  end

  // queue
  entry_t     queue [QUEUE_DEPTH];
  logic [1:0] write_ptr;
  logic [1:0] read_ptr;
  logic [1:0] queued;
  logic [1:0] queued_next;
  logic       pop;
  entry_t     head;
  logic       head_valid;
  logic [QUEUE_DEPTH-1:0] queue_fresh;
  logic       head_fresh;

  assign head = queue[read_ptr];
  assign head_valid = queued != 2'd0;
  assign head_fresh = queue_fresh[read_ptr];
  assign queued_next = queued + 2'(port_valid) - 2'(pop);

  always_ff @(posedge clk) begin
    if (port_valid) begin
      queue[write_ptr] <= port_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= 2'd0;
      read_ptr <= 2'd0;
      queued <= 2'd0;
    end else begin
      if (port_valid) begin
        write_ptr <= (write_ptr == 2'(QUEUE_DEPTH - 1)) ? 2'd0 : write_ptr + 2'd1;
      end
      if (pop) begin
        read_ptr <= (read_ptr == 2'(QUEUE_DEPTH - 1)) ? 2'd0 : read_ptr + 2'd1;
      end
      queued <= queued_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || cfg_stale) begin
      queue_fresh <= '0;
    end else if (port_valid) begin
      queue_fresh[write_ptr] <= port_fresh;
    end
  end

  // A beam in the port register and one more taken at the next edge must both
  // find room, so ready stays high only while at most one entry is queued.
  always_ff @(posedge clk) begin
    if (rst) begin
      accepting <= 1'b0;
    end else begin
      accepting <= cfg_loaded && queued_next <= 2'(QUEUE_DEPTH - 2);
    end
  end

  // framing state
  logic        seeking;
  logic        padding;
  logic [6:0]  pos;
  logic        column;
  logic [15:0] number;
  logic        restart_pending;
  logic [1:0]  busy;

  logic        issue;
  logic        pad;
  logic        drop;
  logic        early;
  logic        boundary;

  // framing decision
  always_comb begin
    issue = 1'b0;
    pad = 1'b0;
    pop = 1'b0;
    drop = 1'b0;
    early = 1'b0;
    boundary = 1'b0;
    if (padding) begin
      issue = 1'b1;
      pad = 1'b1;
    end else if (head_valid) begin
      if (seeking) begin
        if (!head.first) begin
          pop = 1'b1;
          drop = 1'b1;
        end else if (column || !busy[number[0]]) begin
          issue = 1'b1;
          pop = 1'b1;
          boundary = !column;
        end
      end else if (head.first) begin
        issue = 1'b1;
        pad = 1'b1;
        early = 1'b1;
      end else begin
        issue = 1'b1;
        pop = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      seeking <= 1'b1;
      padding <= 1'b0;
      pos <= 7'd0;
      column <= 1'b0;
    end else if (issue) begin
      if (pos == LAST_POS) begin
        seeking <= 1'b1;
        padding <= 1'b0;
        pos <= 7'd0;
        column <= !column;
      end else begin
        seeking <= 1'b0;
        padding <= pad;
        pos <= pos + 7'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ev_framing <= 1'b0;
    end else begin
      ev_framing <= drop || early;
    end
  end

  // block boundary
  always_ff @(posedge clk) begin
    if (rst) begin
      number <= 16'd0;
      restart_pending <= 1'b1;
      cfg_take <= 1'b0;
      start_bank <= 1'b0;
      start_number <= 16'd0;
      start_restart <= 1'b0;
      use_commit <= 8'd0;
      use_window <= 16'd0;
      use_mode <= 2'd0;
      use_fresh <= 1'b0;
    end else begin
      cfg_take <= boundary;
      if (boundary) begin
        use_fresh <= head_fresh && !cfg_stale;
      end else if (cfg_stale) begin
        use_fresh <= 1'b0;
      end
      if (boundary) begin
        number <= number + 16'd1;
        restart_pending <= 1'b0;
        start_bank <= number[0];
        start_number <= number;
        start_restart <= restart_pending;
        use_commit <= head.commit;
        use_window <= head.window;
        use_mode <= head.mode;
      end
    end
  end

  // symbol banks held by a block until their reader releases them
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 2'b00;
    end else begin
      if (feed_release) begin
        busy[feed_release_bank] <= 1'b0;
      end
      if (raw_release) begin
        busy[raw_release_bank] <= 1'b0;
      end
      if (boundary) begin
        busy[number[0]] <= 1'b1;
      end
    end
  end

  // issued beam
  logic        s1_valid;
  logic        s1_start;
  logic [6:0]  s1_pos;
  logic        s1_column;
  logic        s1_bank;
  logic [1:0]  s1_count;
  logic [47:0] s1_range;
  logic [23:0] s1_intensity;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    s1_start <= boundary;
    s1_pos <= pos;
    s1_column <= column;
    s1_bank <= boundary ? number[0] : start_bank;
    s1_count <= pad ? 2'd0 : head.count;
    s1_range <= pad ? 48'd0 : head.range;
    s1_intensity <= pad ? 24'd0 : head.intensity;
  end

  assign issue_valid = s1_valid;
  assign issue_pos = s1_pos;

  // wait for the column buffer read
  logic        s2_valid;
  logic        s2_start;
  logic [6:0]  s2_pos;
  logic        s2_column;
  logic        s2_bank;
  logic [1:0]  s2_count;
  logic [47:0] s2_range;
  logic [23:0] s2_intensity;

  logic        s3_valid;
  logic        s3_start;
  logic [6:0]  s3_pos;
  logic        s3_column;
  logic        s3_bank;
  logic [1:0]  s3_count;
  logic [47:0] s3_range;
  logic [23:0] s3_intensity;

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_start <= s1_start;
    s2_pos <= s1_pos;
    s2_column <= s1_column;
    s2_bank <= s1_bank;
    s2_count <= s1_count;
    s2_range <= s1_range;
    s2_intensity <= s1_intensity;
    s3_start <= s2_start;
    s3_pos <= s2_pos;
    s3_column <= s2_column;
    s3_bank <= s2_bank;
    s3_count <= s2_count;
    s3_range <= s2_range;
    s3_intensity <= s2_intensity;
  end

  // distances to the previous firing
  logic [15:0] distance [3][3];

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      for (int j = 0; j < 3; j++) begin
        logic [16:0] forward;
        logic [15:0] backward;
        forward = {1'b0, s3_range[16*k +: 16]} - {1'b0, prev_range[16*j +: 16]};
        backward = prev_range[16*j +: 16] - s3_range[16*k +: 16];
        distance[k][j] = forward[16] ? backward : forward[15:0];
      end
    end
  end

  logic        s4_valid;
  logic [6:0]  s4_pos;
  logic        s4_column;
  logic        s4_bank;
  logic [1:0]  s4_count;
  logic [47:0] s4_range;
  logic [23:0] s4_intensity;
  logic [1:0]  s4_prev_count;
  logic [47:0] s4_prev_range;
  logic [15:0] s4_distance [3][3];
  logic [15:0] window;

  always_ff @(posedge clk) begin
    if (rst) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
    end
  end

  always_ff @(posedge clk) begin
    s4_pos <= s3_pos;
    s4_column <= s3_column;
    s4_bank <= s3_bank;
    s4_count <= s3_count;
    s4_range <= s3_range;
    s4_intensity <= s3_intensity;
    s4_prev_count <= prev_count;
    s4_prev_range <= prev_range;
    for (int k = 0; k < 3; k++) begin
      for (int j = 0; j < 3; j++) begin
        s4_distance[k][j] <= distance[k][j];
      end
    end
  end

  // The window changes as the block's first beam enters the compare stage,
  // so beams of the previous block still in flight keep their own.
  always_ff @(posedge clk) begin
    if (rst) begin
      window <= 16'd0;
    end else if (s3_valid && s3_start) begin
      window <= use_window;
    end
  end

  // nearest previous return close the window, lowest index on a tie
  logic [1:0]  code [3];
  logic [15:0] near [3];

  always_comb begin
    logic [2:0] present;
    present[0] = s4_prev_count != 2'd0;
    present[1] = s4_prev_count[1];
    present[2] = s4_prev_count == 2'd3;
    for (int k = 0; k < 3; k++) begin
      logic       first_below_second;
      logic       first_below_third;
      logic       second_below_third;
      logic [2:0] nearest;
      logic [2:0] close;
      first_below_second = s4_distance[k][0] <= s4_distance[k][1];
      first_below_third = s4_distance[k][0] <= s4_distance[k][2];
      second_below_third = s4_distance[k][1] <= s4_distance[k][2];
      nearest[0] = present[0] && (!present[1] || first_below_second) && (!present[2] || first_below_third);
      nearest[1] = present[1] && !first_below_second && (!present[2] || second_below_third);
      nearest[2] = present[2] && !first_below_third && !second_below_third;
      for (int j = 0; j < 3; j++) begin
        close[j] = s4_distance[k][j] <= window;
      end
      if (nearest[0] && close[0]) begin
        code[k] = 2'd0;
        near[k] = s4_prev_range[15:0];
      end else if (nearest[1] && close[1]) begin
        code[k] = 2'd1;
        near[k] = s4_prev_range[31:16];
      end else if (nearest[2] && close[2]) begin
        code[k] = 2'd2;
        near[k] = s4_prev_range[47:32];
      end else begin
        code[k] = 2'd3;
        near[k] = 16'd0;
      end
    end
  end

  // matched beam
  always_ff @(posedge clk) begin
    if (rst) begin
      match_valid <= 1'b0;
    end else begin
      match_valid <= s4_valid;
    end
  end

  always_ff @(posedge clk) begin
    match_pos <= s4_pos;
    match_column <= s4_column;
    match_bank <= s4_bank;
    match_count <= s4_count;
    match_range <= s4_range;
    match_intensity <= s4_intensity;
    match_code <= {code[2], code[1], code[0]};
    match_near <= {near[2], near[1], near[0]};
  end

endmodule
