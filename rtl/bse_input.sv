// Correlation input register and the framing of cells into milliseconds.
module bse_input (
  input  logic        clk,
  input  logic        rst_n,

  // correlation port
  input  logic        corr_valid,
  output logic        corr_ready,
  input  logic        corr_som,
  input  logic [5:0]  corr_i,
  input  logic [5:0]  corr_q,

  // configuration taken from the ring
  input  logic [7:0]  taken_grid_last,
  input  logic [9:0]  taken_dump_length,
  input  logic        config_taken,

  // sequencer
  input  logic        issue,
  input  logic        clearing,
  input  logic        clear_start,
  input  logic        scan_start,
  input  logic        scan_done,
  output logic        cell_available,
  output logic        clear_request,
  output logic        dump_wait,
  output logic [7:0]  grid_last,
  output logic [7:0]  cell_index,
  output logic [5:0]  cell_i,
  output logic [5:0]  cell_q,
  output logic [4:0]  cell_offset,
  output logic        cell_discard,
  output logic        cell_overwrite,

  // event counts for the winner word
  output logic [7:0]  count_before_flag,
  output logic [7:0]  count_missing,
  output logic [7:0]  count_extra
);

  // Input buffer
  logic        buffer_full;
  logic        buffer_som;
  logic [5:0]  buffer_i;
  logic [5:0]  buffer_q;

  // Framing state
  logic        started;          // a corr_som has arrived since the clear
  logic        complete;         // all cells of the millisecond are issued
  logic [7:0]  next_cell;
  logic [4:0]  millisecond_offset;
  logic        discard;          // millisecond below 20
  logic [9:0]  window;           // windows of offset 19 since the last dump
  logic [19:0] overwrite_pending;

  // Configuration in force
  logic [9:0]  dump_last;
  logic        config_pending;
  logic        idle_since_clear;
  logic        som_waiting;      // a corr_som is offered and not taken

  // ACCEPTANCE

  logic transfer;
  logic drop_before_flag;
  logic drop_extra;
  logic keep;

  assign transfer = corr_valid && corr_ready;
  assign drop_before_flag = transfer && !corr_som && !started;
  assign drop_extra = transfer && !corr_som && started && complete;
  assign keep = transfer && !drop_before_flag && !drop_extra;

  // CELL KINDS

  // A corr_som that finds the millisecond short is held while zero cells fill it.
  logic fill;
  logic start;
  logic cell_last;
  logic cell_dump;

  assign fill = buffer_som && started && !complete;
  assign start = buffer_som && !fill;
  assign cell_available = buffer_full;
  assign clear_request = config_pending && som_waiting && !buffer_full;

  always_comb begin
    cell_index = next_cell;
    cell_offset = millisecond_offset;
    if (start) begin
      cell_index = 8'd0;
      if (!started || millisecond_offset == 5'd19) begin
        cell_offset = 5'd0;
      end else begin
        cell_offset = millisecond_offset + 5'd1;
      end
    end
  end

  assign cell_i = fill ? 6'd0 : buffer_i;
  assign cell_q = fill ? 6'd0 : buffer_q;
  assign cell_discard = discard;
  assign cell_overwrite = |(overwrite_pending & (20'd1 << cell_offset));
  assign cell_last = (cell_index == grid_last);
  assign cell_dump = cell_last && (cell_offset == 5'd19) && !discard && (window == dump_last);

  // BUFFER AND READY

  // While a new configuration waits, corr_ready rises only for an offered
  // correlation without corr_som. The corr_som that brings the configuration
  // into force is left at the port until the memories are clear.
  logic buffer_full_next;
  logic dump_wait_next;
  logic pending_next;
  logic offer_continues;

  always_comb begin
    buffer_full_next = buffer_full;
    if (keep) begin
      buffer_full_next = 1'b1;
    end else if (issue && !fill) begin
      buffer_full_next = 1'b0;
    end
    dump_wait_next = dump_wait;
    if (issue && cell_dump) begin
      dump_wait_next = 1'b1;
    end else if (scan_done) begin
      dump_wait_next = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_full <= 1'b0;
      dump_wait <= 1'b0;
      corr_ready <= 1'b0;
    end else begin
      buffer_full <= buffer_full_next;
      dump_wait <= dump_wait_next;
      corr_ready <= !buffer_full_next && !dump_wait_next && !clearing && (!pending_next || offer_continues);
    end
  end

  assign offer_continues = corr_valid && !corr_som && !transfer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_som <= 1'b0;
      buffer_i <= '0;
      buffer_q <= '0;
    end else if (keep) begin
      buffer_som <= corr_som;
      buffer_i <= corr_i;
      buffer_q <= corr_q;
    end
  end

  // FRAMING

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
      complete <= 1'b0;
      next_cell <= '0;
      millisecond_offset <= '0;
      discard <= 1'b1;
      window <= '0;
    end else if (clear_start) begin
      started <= 1'b0;
      complete <= 1'b0;
      discard <= 1'b1;
      window <= '0;
    end else if (issue) begin
      started <= 1'b1;
      complete <= cell_last;
      next_cell <= cell_index + 8'd1;
      millisecond_offset <= cell_offset;
      if (cell_last && cell_offset == 5'd19) begin
        discard <= 1'b0;
        if (cell_dump) begin
          window <= '0;
        end else if (!discard) begin
          window <= window + 10'd1;
        end
      end
    end
  end

  // The scan arms every offset, so its next closing writes the energy in place
  // of adding it. The last cell of that closing disarms it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overwrite_pending <= '0;
    end else if (scan_start) begin
      overwrite_pending <= '1;
    end else if (issue && cell_last) begin
      overwrite_pending[cell_offset] <= 1'b0;
    end
  end

  // CONFIGURATION

  // A configuration taken before any correlation since the last clear applies
  // at once. Otherwise it waits for the next corr_som and a memory clear.
  logic apply_config;

  assign apply_config = clear_start || (config_taken && idle_since_clear);
  assign pending_next = !clear_start && (config_pending || (config_taken && !idle_since_clear));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grid_last <= '0;
      dump_last <= '0;
    end else if (apply_config) begin
      grid_last <= taken_grid_last;
      if (taken_dump_length == 10'd0) begin
        dump_last <= '0;
      end else begin
        dump_last <= taken_dump_length - 10'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_pending <= 1'b0;
      idle_since_clear <= 1'b1;
      som_waiting <= 1'b0;
    end else begin
      config_pending <= pending_next;
      if (clear_start) begin
        idle_since_clear <= 1'b1;
      end else if (transfer) begin
        idle_since_clear <= 1'b0;
      end
      som_waiting <= corr_valid && corr_som && !transfer;
    end
  end

  // EVENT COUNTS

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_before_flag <= '0;
      count_missing <= '0;
      count_extra <= '0;
    end else if (scan_start) begin
      count_before_flag <= '0;
      count_missing <= '0;
      count_extra <= '0;
    end else begin
      if (drop_before_flag && count_before_flag != 8'hff) begin
        count_before_flag <= count_before_flag + 8'd1;
      end
      if (issue && fill && count_missing != 8'hff) begin
        count_missing <= count_missing + 8'd1;
      end
      if (drop_extra && count_extra != 8'hff) begin
        count_extra <= count_extra + 8'd1;
      end
    end
  end

endmodule
