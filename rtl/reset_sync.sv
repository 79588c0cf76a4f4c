// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  output logic reset_n_out
);

  logic reset_n_synced;

  // Synchronize the pin, then retime once for fanout
  sync_cell #(
    .WIDTH (1)
  ) u_sync (
    .clk      (clk),
    .data_in  (reset_n_in),
    .data_out (reset_n_synced)
  );

  always_ff @(posedge clk) begin
    reset_n_out <= reset_n_synced;
  end

endmodule
