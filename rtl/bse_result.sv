// Winner search and the result stream of one dump.
module bse_result #(
  parameter int SLICES = 4
) (
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    scan_start,
  input  logic                    scan_done,
  input  logic [7:0]              count_before_flag,
  input  logic [7:0]              count_missing,
  input  logic [7:0]              count_extra,
  input  logic [SLICES-1:0][63:0] slice_word,
  output logic [2:0]              result_lane,
  output logic                    result_busy,

  // result port
  output logic                    res_valid,
  input  logic                    res_ready,
  output logic [63:0]             res_data,
  output logic                    res_last
);

  logic        active;
  logic        winner_next;      // all offset words are loaded
  logic [1:0]  result_slice;
  logic [23:0] event_counts;
  logic [23:0] winner_peak;
  logic [7:0]  winner_cell;
  logic [1:0]  winner_slice;
  logic [2:0]  winner_lane;

  // WORD SELECT

  logic [63:0] word;
  logic [4:0]  winner_offset;
  logic        load;

  assign word = slice_word[result_slice];
  assign winner_offset = 5'd5 * {3'd0, winner_slice} + {2'd0, winner_lane};
  assign load = active && (!res_valid || res_ready);
  assign result_busy = active || res_valid;

  // SEQUENCE

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      winner_next <= 1'b0;
      result_slice <= '0;
      result_lane <= '0;
    end else if (scan_done) begin
      active <= 1'b1;
      winner_next <= 1'b0;
      result_slice <= '0;
      result_lane <= '0;
    end else if (load) begin
      if (winner_next) begin
        active <= 1'b0;
      end else if (result_lane == 3'd4) begin
        result_lane <= '0;
        result_slice <= result_slice + 2'd1;
        winner_next <= (result_slice == 2'(SLICES - 1));
      end else begin
        result_lane <= result_lane + 3'd1;
      end
    end
  end

  // WINNER

  // A new winner needs a strictly larger peak, so ties keep the lower offset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      winner_peak <= '0;
      winner_cell <= '0;
      winner_slice <= '0;
      winner_lane <= '0;
    end else if (scan_done) begin
      winner_peak <= '0;
      winner_cell <= '0;
      winner_slice <= '0;
      winner_lane <= '0;
    end else if (load && !winner_next && word[23:0] > winner_peak) begin
      winner_peak <= word[23:0];
      winner_cell <= word[31:24];
      winner_slice <= result_slice;
      winner_lane <= result_lane;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_counts <= '0;
    end else if (scan_start) begin
      event_counts <= {count_extra, count_missing, count_before_flag};
    end
  end

  // OUTPUT REGISTER

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_data <= '0;
      res_last <= 1'b0;
    end else if (load) begin
      res_valid <= 1'b1;
      res_last <= winner_next;
      if (winner_next) begin
        res_data <= {event_counts, 3'd0, winner_offset, winner_cell, winner_peak};
      end else begin
        res_data <= word;
      end
    end else if (res_ready) begin
      res_valid <= 1'b0;
    end
  end

endmodule
