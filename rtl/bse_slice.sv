// One macro pair with the partial, accumulator and dump lanes of its five offsets.
module bse_slice #(
  parameter int INDEX = 0
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_mode,

  // memory control
  input  logic              sram_enable,
  input  logic              sram_write,
  input  logic              sram_read,
  input  logic [8:0]        sram_address,

  // accumulate pipeline
  input  logic              capture,          // a row arrives at the read registers
  input  logic              lane_load,        // E2
  input  logic              lane_clear,       // zero the partial lanes before a memory clear
  input  logic              hold_load,        // E3
  input  logic              write_accumulator, // E7
  input  logic [5:0]        corr_i,
  input  logic [5:0]        corr_q,
  input  logic [4:0]        read_offset,
  input  logic              read_overwrite,
  input  logic [4:0]        write_offset,
  input  logic              write_discard,
  input  logic [15:0]       energy,
  output logic [21:0]       closing_partial,

  // dump
  input  logic              scan_start,
  input  logic              lane_update,
  input  logic [7:0]        lane_cell,
  input  logic [2:0]        result_lane,
  output logic [63:0]       result_word
);

  localparam int FIRST_OFFSET = 5 * INDEX;

  // MACRO PAIR

  logic [63:0] low_read;
  logic [63:0] high_read;
  logic [63:0] low_write;
  logic [63:0] high_write;

  bse_sram u_low (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .read       (sram_read),
    .address    (sram_address),
    .write_data (low_write),
    .read_data  (low_read)
  );

  bse_sram u_high (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .read       (sram_read),
    .address    (sram_address),
    .write_data (high_write),
    .read_data  (high_read)
  );

  // CLOCK GATES

  logic read_clock;
  logic lane_clock;
  logic hold_clock;
  logic dump_clock;

  bse_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (capture),
    .scan_mode (scan_mode),
    .gated_clk (read_clock)
  );

  bse_clock_gate u_lane_gate (
    .clk       (clk),
    .enable    (lane_load | lane_clear),
    .scan_mode (scan_mode),
    .gated_clk (lane_clock)
  );

  bse_clock_gate u_hold_gate (
    .clk       (clk),
    .enable    (hold_load),
    .scan_mode (scan_mode),
    .gated_clk (hold_clock)
  );

  bse_clock_gate u_dump_gate (
    .clk       (clk),
    .enable    (scan_start | lane_update),
    .scan_mode (scan_mode),
    .gated_clk (dump_clock)
  );

  // READ REGISTERS

  // Every output bit of the macros goes straight into a register, because the
  // read leaves no time for logic in the same cycle.
  logic [4:0][23:0] read_field;

  always_ff @(posedge read_clock or negedge rst_n) begin
    if (!rst_n) begin
      read_field <= '0;
    end else begin
      read_field[0] <= low_read[23:0];
      read_field[1] <= low_read[47:24];
      read_field[2] <= {high_read[63:56], low_read[63:48]};
      read_field[3] <= high_read[23:0];
      read_field[4] <= high_read[47:24];
    end
  end

  // CLOSING LANE

  logic [4:0] read_closing;
  logic [4:0] write_closing;

  always_comb begin
    for (int lane = 0; lane < 5; lane++) begin
      read_closing[lane] = (read_offset == 5'(FIRST_OFFSET + lane));
      write_closing[lane] = (write_offset == 5'(FIRST_OFFSET + lane));
    end
  end

  // PARTIAL LANES

  logic [4:0][21:0] partial_sum;
  logic [4:0][21:0] partial;
  logic [21:0]      closing_sum;

  always_comb begin
    closing_sum = '0;
    for (int lane = 0; lane < 5; lane++) begin
      partial_sum[lane][10:0] = read_field[lane][10:0] + {{5{corr_i[5]}}, corr_i};
      partial_sum[lane][21:11] = read_field[lane][21:11] + {{5{corr_q[5]}}, corr_q};
      closing_sum = closing_sum | (partial_sum[lane] & {22{read_closing[lane]}});
    end
  end

  // The closing partial is squared after the addition and written back as zero.
  always_ff @(posedge lane_clock or negedge rst_n) begin
    if (!rst_n) begin
      partial <= '0;
      closing_partial <= '0;
    end else begin
      for (int lane = 0; lane < 5; lane++) begin
        if (read_closing[lane] || lane_clear) begin
          partial[lane] <= '0;
        end else begin
          partial[lane] <= partial_sum[lane];
        end
      end
      closing_partial <= closing_sum;
    end
  end

  // HOLD REGISTERS

  // After a scan the closing field starts from zero, so its energy replaces
  // the old total.
  logic [4:0][23:0] hold;

  always_ff @(posedge hold_clock or negedge rst_n) begin
    if (!rst_n) begin
      hold <= '0;
    end else begin
      for (int lane = 0; lane < 5; lane++) begin
        if (read_closing[lane] && read_overwrite) begin
          hold[lane] <= '0;
        end else begin
          hold[lane] <= read_field[lane];
        end
      end
    end
  end

  // ENERGY REGISTER

  // Loaded every cycle, since the energy holds still around E6. Only the
  // closing lane adds it, and not at all when the window is discarded.
  logic [15:0] slice_energy;
  logic [4:0]  energy_select;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slice_energy <= '0;
      energy_select <= '0;
    end else begin
      slice_energy <= energy;
      energy_select <= write_closing & {5{!write_discard}};
    end
  end

  // ACCUMULATOR LANES

  logic [4:0][24:0] total;
  logic [4:0][23:0] accumulator;
  logic [4:0][23:0] field_out;

  always_comb begin
    for (int lane = 0; lane < 5; lane++) begin
      total[lane] = {1'b0, hold[lane]} + {9'd0, slice_energy & {16{energy_select[lane]}}};
      if (total[lane][24]) begin
        accumulator[lane] = '1;
      end else begin
        accumulator[lane] = total[lane][23:0];
      end
      if (write_accumulator) begin
        field_out[lane] = accumulator[lane];
      end else begin
        field_out[lane] = {2'b00, partial[lane]};
      end
    end
  end

  // Offset 2 is split so that both halves sit at the same end of the pin edge.
  assign low_write = {field_out[2][15:0], field_out[1], field_out[0]};
  assign high_write = {field_out[2][23:16], 8'd0, field_out[4], field_out[3]};

  // DUMP LANES

  logic [4:0][23:0] peak;
  logic [4:0][7:0]  peak_cell;
  logic [4:0][31:0] sum;

  always_ff @(posedge dump_clock or negedge rst_n) begin
    if (!rst_n) begin
      peak <= '0;
      peak_cell <= '0;
      sum <= '0;
    end else if (scan_start) begin
      peak <= '0;
      peak_cell <= '0;
      sum <= '0;
    end else begin
      for (int lane = 0; lane < 5; lane++) begin
        if (read_field[lane] > peak[lane]) begin
          peak[lane] <= read_field[lane];
          peak_cell[lane] <= lane_cell;
        end
        sum[lane] <= sum[lane] + {8'd0, read_field[lane]};
      end
    end
  end

  // RESULT SELECT

  always_comb begin
    result_word = '0;
    for (int lane = 0; lane < 5; lane++) begin
      if (result_lane == 3'(lane)) begin
        result_word = {sum[lane], peak_cell[lane], peak[lane]};
      end
    end
  end

endmodule
