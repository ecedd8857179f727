// Range-image compressor, top level

module ric
  import ric_pkg::*;
(
  input  logic        clk_core,
  input  logic        clk_ring,
  input  logic        rst_core_n,
  input  logic        rst_ring_n,

  input  logic        ret_valid,
  output logic        ret_ready,
  input  logic        ret_first,
  input  logic [1:0]  ret_count,
  input  logic [47:0] ret_range,
  input  logic [23:0] ret_intensity,

  output logic        pkt_valid,
  input  logic        pkt_ready,
  output logic [63:0] pkt_data,
  output logic        pkt_last,

  input  logic        ring_in_valid,
  output logic        ring_in_ready,
  input  logic        ring_in_first,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  input  logic        ring_out_ready,
  output logic        ring_out_first,
  output logic [7:0]  ring_out_data,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // four lanes need four histogram reads a cycle to build their tables in time
  localparam int HIST_READS = (LANES >= 4) ? 4 : 2;

  // chains are stitched after synthesis
  assign scan_out = 8'd0;

  // resets
  logic core_port_rst;
  logic core_rst;
  logic ring_rst;

  ric_reset_sync core_reset (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .scan_mode (scan_mode),
    .rst       (core_port_rst)
  );

  // The synchronizer output gates only the two port handshakes, so they drop at
  // the second edge on a short path. The rest of the core resets from this copy
  // one cycle later, which keeps its large buffer tree off the port paths. The
  // ports still open only after the logic behind them has left reset.
  always_ff @(posedge clk_core) begin
    core_rst <= core_port_rst;
  end

  ric_reset_sync ring_reset (
    .clk       (clk_ring),
    .rst_n     (rst_ring_n),
    .scan_mode (scan_mode),
    .rst       (ring_rst)
  );

  // the ring reset as the core's crossings see it
  logic ring_rst_core;

  ric_sync ring_reset_core (
    .clk (clk_core),
    .d   (ring_rst),
    .q   (ring_rst_core)
  );

  // control ring and registers
  logic        reg_valid;
  logic        reg_write;
  logic [7:0]  reg_address;
  logic [31:0] reg_write_data;
  logic [31:0] reg_read_data;
  logic        held_update;
  logic [7:0]  held_commit;
  logic [15:0] held_window;
  logic [1:0]  held_mode;
  logic        report_valid;
  logic [7:0]  report_commit;
  logic [15:0] report_window;
  logic [1:0]  report_mode;
  logic        report_fresh;
  logic        count_valid;
  logic [6:0]  count_columns;
  logic [6:0]  count_framing;
  logic [6:0]  count_coded;
  logic [6:0]  count_uncoded;
  logic [6:0]  count_packets;

  ric_ring_node ring_node (
    .clk            (clk_ring),
    .rst            (ring_rst),
    .ring_in_valid  (ring_in_valid),
    .ring_in_ready  (ring_in_ready),
    .ring_in_first  (ring_in_first),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (ring_out_ready),
    .ring_out_first (ring_out_first),
    .ring_out_data  (ring_out_data),
    .reg_valid      (reg_valid),
    .reg_write      (reg_write),
    .reg_address    (reg_address),
    .reg_write_data (reg_write_data),
    .reg_read_data  (reg_read_data)
  );

  ric_regs regs (
    .clk            (clk_ring),
    .rst            (ring_rst),
    .reg_valid      (reg_valid),
    .reg_write      (reg_write),
    .reg_address    (reg_address),
    .reg_write_data (reg_write_data),
    .reg_read_data  (reg_read_data),
    .held_update    (held_update),
    .held_commit    (held_commit),
    .held_window    (held_window),
    .held_mode      (held_mode),
    .report_valid   (report_valid),
    .report_commit  (report_commit),
    .report_window  (report_window),
    .report_mode    (report_mode),
    .report_fresh   (report_fresh),
    .count_valid    (count_valid),
    .count_columns  (count_columns),
    .count_framing  (count_framing),
    .count_coded    (count_coded),
    .count_uncoded  (count_uncoded),
    .count_packets  (count_packets)
  );

  // crossings
  logic        cfg_loaded;
  logic [7:0]  cfg_commit;
  logic [15:0] cfg_window;
  logic [1:0]  cfg_mode;
  logic        cfg_fresh;
  logic        cfg_stale;
  logic        cfg_take;
  logic [7:0]  use_commit;
  logic [15:0] use_window;
  logic [1:0]  use_mode;
  logic        use_fresh;
  logic        ev_column;
  logic        ev_framing;
  logic        ev_coded;
  logic        ev_uncoded;
  logic        ev_packet;

  ric_settings_cdc settings_cdc (
    .clk_ring      (clk_ring),
    .ring_rst      (ring_rst),
    .held_update   (held_update),
    .held_commit   (held_commit),
    .held_window   (held_window),
    .held_mode     (held_mode),
    .report_valid  (report_valid),
    .report_commit (report_commit),
    .report_window (report_window),
    .report_mode   (report_mode),
    .report_fresh  (report_fresh),
    .clk_core      (clk_core),
    .core_rst      (core_rst),
    .ring_rst_core (ring_rst_core),
    .cfg_loaded    (cfg_loaded),
    .cfg_commit    (cfg_commit),
    .cfg_window    (cfg_window),
    .cfg_mode      (cfg_mode),
    .cfg_fresh     (cfg_fresh),
    .cfg_stale     (cfg_stale),
    .cfg_take      (cfg_take),
    .use_commit    (use_commit),
    .use_window    (use_window),
    .use_mode      (use_mode),
    .use_fresh     (use_fresh)
  );

  ric_event_cdc event_cdc (
    .clk_core      (clk_core),
    .core_rst      (core_rst),
    .ring_rst_core (ring_rst_core),
    .ev_column     (ev_column),
    .ev_framing    (ev_framing),
    .ev_coded      (ev_coded),
    .ev_uncoded    (ev_uncoded),
    .ev_packet     (ev_packet),
    .clk_ring      (clk_ring),
    .ring_rst      (ring_rst),
    .count_valid   (count_valid),
    .count_columns (count_columns),
    .count_framing (count_framing),
    .count_coded   (count_coded),
    .count_uncoded (count_uncoded),
    .count_packets (count_packets)
  );

  // intake
  logic        feed_release;
  logic        feed_release_bank;
  logic        raw_release;
  logic        raw_release_bank;
  logic        start_bank;
  logic [15:0] start_number;
  logic        start_restart;
  logic        issue_valid;
  logic [6:0]  issue_pos;
  logic [1:0]  prev_count;
  logic [47:0] prev_range;
  logic        match_valid;
  logic [6:0]  match_pos;
  logic        match_column;
  logic        match_bank;
  logic [1:0]  match_count;
  logic [47:0] match_range;
  logic [23:0] match_intensity;
  logic [5:0]  match_code;
  logic [47:0] match_near;

  ric_intake intake (
    .clk               (clk_core),
    .rst               (core_rst),
    .port_rst          (core_port_rst),
    .ret_valid         (ret_valid),
    .ret_ready         (ret_ready),
    .ret_first         (ret_first),
    .ret_count         (ret_count),
    .ret_range         (ret_range),
    .ret_intensity     (ret_intensity),
    .cfg_loaded        (cfg_loaded),
    .cfg_commit        (cfg_commit),
    .cfg_window        (cfg_window),
    .cfg_mode          (cfg_mode),
    .cfg_fresh         (cfg_fresh),
    .cfg_stale         (cfg_stale),
    .cfg_take          (cfg_take),
    .use_commit        (use_commit),
    .use_window        (use_window),
    .use_mode          (use_mode),
    .use_fresh         (use_fresh),
    .feed_release      (feed_release),
    .feed_release_bank (feed_release_bank),
    .raw_release       (raw_release),
    .raw_release_bank  (raw_release_bank),
    .start_bank        (start_bank),
    .start_number      (start_number),
    .start_restart     (start_restart),
    .issue_valid       (issue_valid),
    .issue_pos         (issue_pos),
    .prev_count        (prev_count),
    .prev_range        (prev_range),
    .match_valid       (match_valid),
    .match_pos         (match_pos),
    .match_column      (match_column),
    .match_bank        (match_bank),
    .match_count       (match_count),
    .match_range       (match_range),
    .match_intensity   (match_intensity),
    .match_code        (match_code),
    .match_near        (match_near),
    .ev_framing        (ev_framing)
  );

  // predictor and column buffer
  logic         col_wr_en;
  logic [6:0]   col_wr_addr;
  logic [63:0]  col_wr_data;
  logic         col_rd_en;
  logic [6:0]   col_rd_addr;
  logic [63:0]  col_rd_data;
  logic [1:0]   sym_wr_en;
  logic [7:0]   sym_wr_addr;
  logic [127:0] sym_wr_data;
  logic         hist_valid;
  logic         hist_bank;
  logic [1:0]   hist_count;
  logic [14:0]  hist_rsym;
  logic [14:0]  hist_isym;
  logic         blk_valid;
  logic         blk_ready;
  logic [15:0]  blk_number;
  logic         blk_restart;
  logic [7:0]   blk_commit;
  logic [1:0]   blk_mode;

  ric_predict predict (
    .clk             (clk_core),
    .rst             (core_rst),
    .issue_valid     (issue_valid),
    .issue_pos       (issue_pos),
    .prev_count      (prev_count),
    .prev_range      (prev_range),
    .match_valid     (match_valid),
    .match_pos       (match_pos),
    .match_column    (match_column),
    .match_bank      (match_bank),
    .match_count     (match_count),
    .match_range     (match_range),
    .match_intensity (match_intensity),
    .match_code      (match_code),
    .match_near      (match_near),
    .block_start     (cfg_take),
    .block_bank      (start_bank),
    .block_number    (start_number),
    .block_restart   (start_restart),
    .block_commit    (use_commit),
    .block_mode      (use_mode),
    .col_wr_en       (col_wr_en),
    .col_wr_addr     (col_wr_addr),
    .col_wr_data     (col_wr_data),
    .col_rd_en       (col_rd_en),
    .col_rd_addr     (col_rd_addr),
    .col_rd_data     (col_rd_data),
    .sym_wr_en       (sym_wr_en),
    .sym_wr_addr     (sym_wr_addr),
    .sym_wr_data     (sym_wr_data),
    .hist_valid      (hist_valid),
    .hist_bank       (hist_bank),
    .hist_count      (hist_count),
    .hist_rsym       (hist_rsym),
    .hist_isym       (hist_isym),
    .blk_valid       (blk_valid),
    .blk_ready       (blk_ready),
    .blk_number      (blk_number),
    .blk_restart     (blk_restart),
    .blk_commit      (blk_commit),
    .blk_mode        (blk_mode),
    .ev_column       (ev_column)
  );

  ric_sram_regfile column_buffer (
    .clk     (clk_core),
    .rst     (core_rst),
    .wr_en   (col_wr_en),
    .wr_addr (col_wr_addr),
    .wr_data (col_wr_data),
    .rd_en   (col_rd_en),
    .rd_addr (col_rd_addr),
    .rd_data (col_rd_data)
  );

  // histograms and table builder
  logic                     hist_rd_bank;
  logic                     hist_take;
  logic                     hist_shift;
  logic [9:0]               hist_rd_total;
  logic [14:0]              hist_rd_bits;
  logic [10*HIST_READS-1:0] hist_rd_count;
  logic                     tbl_wr_en;
  logic [6:0]               tbl_wr_addr;
  logic [63:0]              tbl_wr_data;
  logic [1:0]               build_en;
  logic [7:0]               build_addr;
  logic [63:0]              build_data;
  logic                     obuf_release;
  logic                     obuf_release_bank;
  logic                     coded_valid;
  logic                     coded_ready;
  logic                     coded_bank;
  logic [10:0]              coded_symbols;
  logic [1:0]               coded_rotation;
  logic [7:0]               coded_raw_words;
  logic                     coded_table_done;
  logic                     fill_done;
  logic                     fill_done_bank;
  logic [7:0]               fill_done_words;
  logic                     job_valid;
  logic                     job_ready;
  logic                     job_coded;
  logic                     job_bank;
  logic [15:0]              job_number;
  logic                     job_restart;
  logic [7:0]               job_commit;
  logic [7:0]               job_rans_words;
  logic [7:0]               job_raw_words;

  ric_histogram #(
    .READS (HIST_READS)
  ) histogram (
    .clk           (clk_core),
    .rst           (core_rst),
    .hist_valid    (hist_valid),
    .hist_bank     (hist_bank),
    .hist_count    (hist_count),
    .hist_rsym     (hist_rsym),
    .hist_isym     (hist_isym),
    .hist_rd_bank  (hist_rd_bank),
    .hist_take     (hist_take),
    .hist_shift    (hist_shift),
    .hist_rd_total (hist_rd_total),
    .hist_rd_bits  (hist_rd_bits),
    .hist_rd_count (hist_rd_count)
  );

  ric_table_builder #(
    .READS (HIST_READS)
  ) table_builder (
    .clk               (clk_core),
    .rst               (core_rst),
    .blk_valid         (blk_valid),
    .blk_ready         (blk_ready),
    .blk_number        (blk_number),
    .blk_restart       (blk_restart),
    .blk_commit        (blk_commit),
    .blk_mode          (blk_mode),
    .hist_rd_bank      (hist_rd_bank),
    .hist_take         (hist_take),
    .hist_shift        (hist_shift),
    .hist_rd_total     (hist_rd_total),
    .hist_rd_bits      (hist_rd_bits),
    .hist_rd_count     (hist_rd_count),
    .tbl_wr_en         (tbl_wr_en),
    .tbl_wr_addr       (tbl_wr_addr),
    .tbl_wr_data       (tbl_wr_data),
    .build_en          (build_en),
    .build_addr        (build_addr),
    .build_data        (build_data),
    .obuf_release      (obuf_release),
    .obuf_release_bank (obuf_release_bank),
    .coded_valid       (coded_valid),
    .coded_ready       (coded_ready),
    .coded_bank        (coded_bank),
    .coded_symbols     (coded_symbols),
    .coded_rotation    (coded_rotation),
    .coded_raw_words   (coded_raw_words),
    .coded_table_done  (coded_table_done),
    .fill_done         (fill_done),
    .fill_done_bank    (fill_done_bank),
    .fill_done_words   (fill_done_words),
    .job_valid         (job_valid),
    .job_ready         (job_ready),
    .job_coded         (job_coded),
    .job_bank          (job_bank),
    .job_number        (job_number),
    .job_restart       (job_restart),
    .job_commit        (job_commit),
    .job_rans_words    (job_rans_words),
    .job_raw_words     (job_raw_words)
  );

  // lane feeder
  logic [1:0]           feed_en;
  logic [7:0]           feed_addr;
  logic [1:0][127:0]    sym_rd_data;
  logic                 set_advance;
  logic [LANES-1:0]     set_valid;
  logic [6*LANES-1:0]   set_entry;
  logic                 set_bank;
  logic                 set_first;
  logic                 set_last;
  logic                 fill_open;
  logic                 fill_open_bank;
  logic [7:0]           fill_open_raw_words;
  logic                 fill_start;
  logic                 fill_start_bank;
  logic [10:0]          fill_start_symbols;
  logic [1:0]           fill_start_rotation;
  logic [2:0]           fill_start_phase;
  logic                 field_valid;
  logic                 field_bank;
  logic                 field_end;
  logic [67:0]          field_bits;
  logic [6:0]           field_length;
  logic                 field_pop;

  ric_lane_feed lane_feed (
    .clk                 (clk_core),
    .rst                 (core_rst),
    .coded_valid         (coded_valid),
    .coded_ready         (coded_ready),
    .coded_bank          (coded_bank),
    .coded_symbols       (coded_symbols),
    .coded_rotation      (coded_rotation),
    .coded_raw_words     (coded_raw_words),
    .coded_table_done    (coded_table_done),
    .feed_en             (feed_en),
    .feed_addr           (feed_addr),
    .sym_rd_data0        (sym_rd_data[0]),
    .sym_rd_data1        (sym_rd_data[1]),
    .feed_release        (feed_release),
    .feed_release_bank   (feed_release_bank),
    .set_advance         (set_advance),
    .set_valid           (set_valid),
    .set_entry           (set_entry),
    .set_bank            (set_bank),
    .set_first           (set_first),
    .set_last            (set_last),
    .fill_open           (fill_open),
    .fill_open_bank      (fill_open_bank),
    .fill_open_raw_words (fill_open_raw_words),
    .fill_start          (fill_start),
    .fill_start_bank     (fill_start_bank),
    .fill_start_symbols  (fill_start_symbols),
    .fill_start_rotation (fill_start_rotation),
    .fill_start_phase    (fill_start_phase),
    .field_valid         (field_valid),
    .field_bank          (field_bank),
    .field_end           (field_end),
    .field_bits          (field_bits),
    .field_length        (field_length),
    .field_pop           (field_pop)
  );

  // rANS lanes with their tables
  logic [LANES-1:0]      emit_valid;
  logic [LANES-1:0]      emit_bank;
  logic [16*LANES-1:0]   emit_word;
  logic [LANES-1:0]      final_valid;
  logic [LANES-1:0]      final_bank;
  logic                  cap_rd_set;
  logic [1:0]            cap_rd_pair;
  logic [64*LANES-1:0]   cap_rd_data;
  logic                  cap_clear;
  logic                  cap_clear_set;

  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    logic        tbl_rd_en;
    logic [6:0]  tbl_rd_addr;
    logic [63:0] tbl_rd_data;

    ric_rans_lane rans_lane (
      .clk           (clk_core),
      .rst           (core_rst),
      .scan_en       (scan_en),
      .set_advance   (set_advance),
      .set_valid     (set_valid[lane]),
      .set_entry     (set_entry[6*lane +: 6]),
      .set_bank      (set_bank),
      .set_first     (set_first),
      .set_last      (set_last),
      .tbl_rd_en     (tbl_rd_en),
      .tbl_rd_addr   (tbl_rd_addr),
      .tbl_rd_data   (tbl_rd_data),
      .emit_valid    (emit_valid[lane]),
      .emit_bank     (emit_bank[lane]),
      .emit_word     (emit_word[16*lane +: 16]),
      .final_valid   (final_valid[lane]),
      .final_bank    (final_bank[lane]),
      .cap_rd_set    (cap_rd_set),
      .cap_rd_pair   (cap_rd_pair),
      .cap_rd_data   (cap_rd_data[64*lane +: 64]),
      .cap_clear     (cap_clear),
      .cap_clear_set (cap_clear_set)
    );

    ric_sram_regfile lane_table (
      .clk     (clk_core),
      .rst     (core_rst),
      .wr_en   (tbl_wr_en),
      .wr_addr (tbl_wr_addr),
      .wr_data (tbl_wr_data),
      .rd_en   (tbl_rd_en),
      .rd_addr (tbl_rd_addr),
      .rd_data (tbl_rd_data)
    );
  end

  // output fill
  logic [1:0]  fill_en;
  logic [7:0]  fill_addr;
  logic [63:0] fill_data;

  ric_pkt_fill pkt_fill (
    .clk                 (clk_core),
    .rst                 (core_rst),
    .emit_valid          (emit_valid),
    .emit_word           (emit_word),
    .emit_bank           (emit_bank[0]),
    .final_valid         (final_valid[0]),
    .final_bank          (final_bank[0]),
    .cap_rd_set          (cap_rd_set),
    .cap_rd_pair         (cap_rd_pair),
    .cap_rd_data         (cap_rd_data),
    .cap_clear           (cap_clear),
    .cap_clear_set       (cap_clear_set),
    .fill_open           (fill_open),
    .fill_open_bank      (fill_open_bank),
    .fill_open_raw_words (fill_open_raw_words),
    .fill_start          (fill_start),
    .fill_start_bank     (fill_start_bank),
    .fill_start_symbols  (fill_start_symbols),
    .fill_start_rotation (fill_start_rotation),
    .fill_start_phase    (fill_start_phase),
    .field_valid         (field_valid),
    .field_bank          (field_bank),
    .field_end           (field_end),
    .field_bits          (field_bits),
    .field_length        (field_length),
    .field_pop           (field_pop),
    .fill_en             (fill_en),
    .fill_addr           (fill_addr),
    .fill_data           (fill_data),
    .fill_done           (fill_done),
    .fill_done_bank      (fill_done_bank),
    .fill_done_words     (fill_done_words)
  );

  // packetizer
  logic [1:0]       send_en;
  logic [7:0]       send_addr;
  logic [1:0]       raw_en;
  logic [7:0]       raw_addr;
  logic [1:0][63:0] obuf_rd_data;

  ric_packetizer packetizer (
    .clk               (clk_core),
    .rst               (core_rst),
    .port_rst          (core_port_rst),
    .job_valid         (job_valid),
    .job_ready         (job_ready),
    .job_coded         (job_coded),
    .job_bank          (job_bank),
    .job_number        (job_number),
    .job_restart       (job_restart),
    .job_commit        (job_commit),
    .job_rans_words    (job_rans_words),
    .job_raw_words     (job_raw_words),
    .send_en           (send_en),
    .send_addr         (send_addr),
    .obuf_rd_data      (obuf_rd_data),
    .raw_en            (raw_en),
    .raw_addr          (raw_addr),
    .sym_rd_data       (sym_rd_data),
    .obuf_release      (obuf_release),
    .obuf_release_bank (obuf_release_bank),
    .raw_release       (raw_release),
    .raw_release_bank  (raw_release_bank),
    .pkt_valid         (pkt_valid),
    .pkt_ready         (pkt_ready),
    .pkt_data          (pkt_data),
    .pkt_last          (pkt_last),
    .ev_packet         (ev_packet),
    .ev_coded          (ev_coded),
    .ev_uncoded        (ev_uncoded)
  );

  // symbol and output banks
  for (genvar bank = 0; bank < 2; bank++) begin : banks
    ric_sram_sym symbol_bank (
      .clk       (clk_core),
      .rst       (core_rst),
      .wr_en     (sym_wr_en[bank]),
      .wr_addr   (sym_wr_addr),
      .wr_data   (sym_wr_data),
      .feed_en   (feed_en[bank]),
      .feed_addr (feed_addr),
      .raw_en    (raw_en[bank]),
      .raw_addr  (raw_addr),
      .rd_data   (sym_rd_data[bank])
    );

    ric_sram_out output_bank (
      .clk        (clk_core),
      .rst        (core_rst),
      .build_en   (build_en[bank]),
      .build_addr (build_addr),
      .build_data (build_data),
      .fill_en    (fill_en[bank]),
      .fill_addr  (fill_addr),
      .fill_data  (fill_data),
      .send_en    (send_en[bank]),
      .send_addr  (send_addr),
      .rd_data    (obuf_rd_data[bank])
    );
  end

endmodule
