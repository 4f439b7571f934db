// Configuration crossing from the ring clock into the engine clock.
module bse_config_sync (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [17:0] shadow,
  input  logic        update_toggle,
  output logic [7:0]  taken_grid_last,
  output logic [9:0]  taken_dump_length,
  output logic        config_taken
);

  // TOGGLE

  // The synchronizer is left out of the engine reset, so that a toggle flipped
  // during that reset is still seen afterwards.
  logic toggle_synced;
  logic toggle_seen;
  logic after_reset;
  logic take;

  bse_sync u_toggle_sync (
    .clk      (clk),
    .data_in  (update_toggle),
    .data_out (toggle_synced)
  );

  // The shadow registers are taken once after every engine reset, whatever
  // the toggle holds, and again at every flip of the toggle.
  assign take = after_reset || (toggle_synced != toggle_seen);

  // QUALIFIED COPY

  // The shadow registers hold still between updates, so they are copied
  // without a synchronizer once the toggle has changed.
  logic        copied;
  logic        copied_after_reset;
  logic [17:0] previous;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      toggle_seen <= 1'b0;
      after_reset <= 1'b1;
      copied <= 1'b0;
      copied_after_reset <= 1'b0;
      taken_grid_last <= '0;
      taken_dump_length <= '0;
    end else begin
      toggle_seen <= toggle_synced;
      after_reset <= 1'b0;
      copied <= take;
      copied_after_reset <= after_reset;
      if (take) begin
        taken_grid_last <= shadow[7:0];
        taken_dump_length <= shadow[17:8];
      end
    end
  end

  // NEW CONFIGURATION

  // A copy equal to the last one changes nothing. The comparison is made on
  // the copy, inside this clock domain, so no raw shadow bit reaches a control.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous <= '0;
      config_taken <= 1'b0;
    end else begin
      config_taken <= copied && (copied_after_reset || {taken_dump_length, taken_grid_last} != previous);
      if (copied) begin
        previous <= {taken_dump_length, taken_grid_last};
      end
    end
  end

endmodule
