// Bit-synchronization and weak-signal detection engine.
module altair_bse #(
  parameter int LANES = 20
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        corr_valid,
  output logic        corr_ready,
  input  logic        corr_som,
  input  logic [5:0]  corr_i,
  input  logic [5:0]  corr_q,
  output logic        res_valid,
  input  logic        res_ready,
  output logic [63:0] res_data,
  output logic        res_last,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in,
  output logic        ring_out,
  input  logic        ring_shift,
  input  logic        ring_update,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  // Each slice holds five offsets on one macro pair.
  localparam int SLICES = LANES / 5;

  // Scan chains are stitched after synthesis.
  assign scan_out = '0;

  // RESET

  logic rst_sync_n;

  bse_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (rst_sync_n)
  );

  // CONFIGURATION

  logic [17:0] shadow;
  logic        update_toggle;
  logic [7:0]  taken_grid_last;
  logic [9:0]  taken_dump_length;
  logic        config_taken;

  bse_ring u_ring (
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_in       (ring_in),
    .ring_shift    (ring_shift),
    .ring_update   (ring_update),
    .ring_out      (ring_out),
    .shadow        (shadow),
    .update_toggle (update_toggle)
  );

  bse_config_sync u_config_sync (
    .clk               (clk),
    .rst_n             (rst_sync_n),
    .shadow            (shadow),
    .update_toggle     (update_toggle),
    .taken_grid_last   (taken_grid_last),
    .taken_dump_length (taken_dump_length),
    .config_taken      (config_taken)
  );

  // INPUT

  logic        issue;
  logic        clearing;
  logic        clear_start;
  logic        scan_start;
  logic        scan_done;
  logic        cell_available;
  logic        clear_request;
  logic        dump_wait;
  logic [7:0]  grid_last;
  logic [7:0]  cell_index;
  logic [5:0]  cell_i;
  logic [5:0]  cell_q;
  logic [4:0]  cell_offset;
  logic        cell_discard;
  logic        cell_overwrite;
  logic [7:0]  count_before_flag;
  logic [7:0]  count_missing;
  logic [7:0]  count_extra;

  bse_input u_input (
    .clk               (clk),
    .rst_n             (rst_sync_n),
    .corr_valid        (corr_valid),
    .corr_ready        (corr_ready),
    .corr_som          (corr_som),
    .corr_i            (corr_i),
    .corr_q            (corr_q),
    .taken_grid_last   (taken_grid_last),
    .taken_dump_length (taken_dump_length),
    .config_taken      (config_taken),
    .issue             (issue),
    .clearing          (clearing),
    .clear_start       (clear_start),
    .scan_start        (scan_start),
    .scan_done         (scan_done),
    .cell_available    (cell_available),
    .clear_request     (clear_request),
    .dump_wait         (dump_wait),
    .grid_last         (grid_last),
    .cell_index        (cell_index),
    .cell_i            (cell_i),
    .cell_q            (cell_q),
    .cell_offset       (cell_offset),
    .cell_discard      (cell_discard),
    .cell_overwrite    (cell_overwrite),
    .count_before_flag (count_before_flag),
    .count_missing     (count_missing),
    .count_extra       (count_extra)
  );

  // SEQUENCER

  logic        result_busy;
  logic        sram_enable;
  logic        sram_write;
  logic        sram_read;
  logic [8:0]  sram_address;
  logic        capture;
  logic        lane_load;
  logic        hold_load;
  logic        write_accumulator;
  logic [5:0]  lane_corr_i;
  logic [5:0]  lane_corr_q;
  logic [4:0]  read_offset;
  logic        read_overwrite;
  logic [4:0]  write_offset;
  logic        write_discard;
  logic        lane_update;
  logic [7:0]  lane_cell;

  bse_sequencer u_sequencer (
    .clk               (clk),
    .rst_n             (rst_sync_n),
    .cell_available    (cell_available),
    .clear_request     (clear_request),
    .dump_wait         (dump_wait),
    .grid_last         (grid_last),
    .cell_index        (cell_index),
    .cell_i            (cell_i),
    .cell_q            (cell_q),
    .cell_offset       (cell_offset),
    .cell_discard      (cell_discard),
    .cell_overwrite    (cell_overwrite),
    .issue             (issue),
    .clearing          (clearing),
    .clear_start       (clear_start),
    .scan_start        (scan_start),
    .scan_done         (scan_done),
    .result_busy       (result_busy),
    .sram_enable       (sram_enable),
    .sram_write        (sram_write),
    .sram_read         (sram_read),
    .sram_address      (sram_address),
    .capture           (capture),
    .lane_load         (lane_load),
    .hold_load         (hold_load),
    .write_accumulator (write_accumulator),
    .corr_i            (lane_corr_i),
    .corr_q            (lane_corr_q),
    .read_offset       (read_offset),
    .read_overwrite    (read_overwrite),
    .write_offset      (write_offset),
    .write_discard     (write_discard),
    .lane_update       (lane_update),
    .lane_cell         (lane_cell)
  );

  // SLICES

  logic [SLICES-1:0][21:0] closing_partial;
  logic [SLICES-1:0][63:0] slice_word;
  logic [15:0]             energy;
  logic [2:0]              result_lane;

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
    bse_slice #(
      .INDEX (slice)
    ) u_slice (
      .clk               (clk),
      .rst_n             (rst_sync_n),
      .scan_mode         (scan_mode),
      .sram_enable       (sram_enable),
      .sram_write        (sram_write),
      .sram_read         (sram_read),
      .sram_address      (sram_address),
      .capture           (capture),
      .lane_load         (lane_load),
      .lane_clear        (clear_start),
      .hold_load         (hold_load),
      .write_accumulator (write_accumulator),
      .corr_i            (lane_corr_i),
      .corr_q            (lane_corr_q),
      .read_offset       (read_offset),
      .read_overwrite    (read_overwrite),
      .write_offset      (write_offset),
      .write_discard     (write_discard),
      .energy            (energy),
      .closing_partial   (closing_partial[slice]),
      .scan_start        (scan_start),
      .lane_update       (lane_update),
      .lane_cell         (lane_cell),
      .result_lane       (result_lane),
      .result_word       (slice_word[slice])
    );
  end

  // ENERGY

  bse_energy #(
    .SLICES (SLICES)
  ) u_energy (
    .clk             (clk),
    .rst_n           (rst_sync_n),
    .closing_partial (closing_partial),
    .energy          (energy)
  );

  // RESULT

  bse_result #(
    .SLICES (SLICES)
  ) u_result (
    .clk               (clk),
    .rst_n             (rst_sync_n),
    .scan_start        (scan_start),
    .scan_done         (scan_done),
    .count_before_flag (count_before_flag),
    .count_missing     (count_missing),
    .count_extra       (count_extra),
    .slice_word        (slice_word),
    .result_lane       (result_lane),
    .result_busy       (result_busy),
    .res_valid         (res_valid),
    .res_ready         (res_ready),
    .res_data          (res_data),
    .res_last          (res_last)
  );

endmodule
