// Four-slot memory schedule, memory clear and dump scan.
module bse_sequencer (
  input  logic        clk,
  input  logic        rst_n,

  // cells from the input stage
  input  logic        cell_available,
  input  logic        clear_request,
  input  logic        dump_wait,
  input  logic [7:0]  grid_last,
  input  logic [7:0]  cell_index,
  input  logic [5:0]  cell_i,
  input  logic [5:0]  cell_q,
  input  logic [4:0]  cell_offset,
  input  logic        cell_discard,
  input  logic        cell_overwrite,
  output logic        issue,
  output logic        clearing,
  output logic        clear_start,
  output logic        scan_start,
  output logic        scan_done,
  input  logic        result_busy,

  // memory control
  output logic        sram_enable,
  output logic        sram_write,
  output logic        sram_read,
  output logic [8:0]  sram_address,

  // slices
  output logic        capture,
  output logic        lane_load,
  output logic        hold_load,
  output logic        write_accumulator,
  output logic [5:0]  corr_i,
  output logic [5:0]  corr_q,
  output logic [4:0]  read_offset,
  output logic        read_overwrite,
  output logic [4:0]  write_offset,
  output logic        write_discard,
  output logic        lane_update,
  output logic [7:0]  lane_cell
);

  typedef enum logic [1:0] {
    MODE_CLEAR,
    MODE_RUN,
    MODE_SCAN
  } mode_t;

  mode_t       mode;
  logic [7:0]  stage;         // stage[k]: edge E(k) of an issued cell is next
  logic [8:0]  count;         // row of the clear, cell of the scan
  logic        scan_reading;
  logic [7:0]  read_cell;
  logic        read_discard;
  logic [7:0]  write_cell;
  logic        lane_pending;
  logic [7:0]  lane_pending_cell;

  // ISSUE

  // The accesses of a cell are prepared at issue, one cycle later, and six and
  // seven cycles later, so the next cell may follow after 4 cycles, when its
  // reads fall between those writes, or after 8 or more. With a one-cell grid
  // the next read of the cell would overtake the write of its previous visit,
  // so one empty group is inserted.
  logic spacing;
  logic hazard;
  logic pipeline_empty;
  logic begin_scan;
  logic begin_clear;

  assign spacing = (stage[2:0] == 3'd0) && (stage[6:4] == 3'd0);
  assign hazard = (grid_last == 8'd0) && stage[3];
  assign pipeline_empty = (stage == 8'd0);
  assign issue = (mode == MODE_RUN) && spacing && cell_available && !dump_wait && !hazard;
  assign begin_scan = (mode == MODE_RUN) && dump_wait && pipeline_empty && !result_busy;
  assign begin_clear = (mode == MODE_RUN) && !dump_wait && clear_request && pipeline_empty;
  assign clearing = (mode == MODE_CLEAR);

  // MEMORY ACCESS

  logic       next_enable;
  logic       next_write;
  logic       next_read;
  logic [8:0] next_address;

  always_comb begin
    next_enable = 1'b0;
    next_write = 1'b0;
    next_read = 1'b0;
    next_address = '0;
    case (mode)
      MODE_CLEAR: begin
        next_enable = 1'b1;
        next_write = 1'b1;
        next_address = count;
      end
      MODE_SCAN: begin
        next_enable = scan_reading;
        next_read = scan_reading;
        next_address = {1'b1, count[7:0]};
      end
      // run: two reads of the new cell, two writes of the one before
      default: begin
        if (issue) begin
          next_enable = 1'b1;
          next_read = 1'b1;
          next_address = {1'b0, cell_index};
        end else if (stage[0]) begin
          next_enable = 1'b1;
          next_read = 1'b1;
          next_address = {1'b1, read_cell};
        end else if (stage[5]) begin
          next_enable = 1'b1;
          next_write = 1'b1;
          next_address = {1'b0, write_cell};
        end else if (stage[6]) begin
          next_enable = 1'b1;
          next_write = 1'b1;
          next_address = {1'b1, write_cell};
        end
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_enable <= 1'b0;
      sram_write <= 1'b0;
      sram_read <= 1'b0;
      sram_address <= '0;
      capture <= 1'b0;
    end else begin
      sram_enable <= next_enable;
      sram_write <= next_write;
      sram_read <= next_read;
      sram_address <= next_address;
      capture <= sram_read;
    end
  end

  // MODE

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode <= MODE_CLEAR;
      count <= '0;
      scan_reading <= 1'b0;
      clear_start <= 1'b0;
      scan_start <= 1'b0;
    end else begin
      clear_start <= begin_clear;
      scan_start <= begin_scan;
      case (mode)
        MODE_CLEAR: begin
          count <= count + 9'd1;
          if (count == 9'd511) begin
            mode <= MODE_RUN;
          end
        end
        MODE_SCAN: begin
          count <= count + 9'd1;
          if (count[7:0] == grid_last) begin
            scan_reading <= 1'b0;
          end
          if (scan_done) begin
            mode <= MODE_RUN;
          end
        end
        // run
        default: begin
          count <= '0;
          if (begin_scan) begin
            mode <= MODE_SCAN;
            scan_reading <= 1'b1;
          end else if (begin_clear) begin
            mode <= MODE_CLEAR;
          end
        end
      endcase
    end
  end

  // PIPELINE

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[6:0], issue};
    end
  end

  assign lane_load = stage[2];
  assign hold_load = stage[3];
  assign write_accumulator = stage[7];

  // CELL DESCRIPTORS

  // A cell keeps its own closing offset and flags from issue to E7, because
  // cells of two milliseconds overlap in the pipeline.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_cell <= '0;
      corr_i <= '0;
      corr_q <= '0;
      read_offset <= '0;
      read_discard <= 1'b0;
      read_overwrite <= 1'b0;
    end else if (issue) begin
      read_cell <= cell_index;
      corr_i <= cell_i;
      corr_q <= cell_q;
      read_offset <= cell_offset;
      read_discard <= cell_discard;
      read_overwrite <= cell_overwrite;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_cell <= '0;
      write_offset <= '0;
      write_discard <= 1'b0;
    end else if (stage[3]) begin
      write_cell <= read_cell;
      write_offset <= read_offset;
      write_discard <= read_discard;
    end
  end

  // SCAN LANES

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_pending <= 1'b0;
      lane_pending_cell <= '0;
      lane_update <= 1'b0;
      lane_cell <= '0;
      scan_done <= 1'b0;
    end else begin
      lane_pending <= (mode == MODE_SCAN) && sram_read;
      lane_pending_cell <= sram_address[7:0];
      lane_update <= lane_pending;
      lane_cell <= lane_pending_cell;
      scan_done <= lane_update && (lane_cell == grid_last);
    end
  end

endmodule
