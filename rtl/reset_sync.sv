// Reset synchronizer with a replicated distribution stage.
module reset_sync #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              rst_n,      // reset pin, asynchronous
  input  logic              test_mode,
  output logic [COPIES-1:0] rst_out_n
);

  logic              released;
  logic [COPIES-1:0] copies;

  // RELEASE SYNCHRONIZER
  sync_cell #(
    .STAGES      (2),
    .RESET_VALUE (1'b0)
  ) u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (released)
  );

  // DISTRIBUTION STAGE
  // Each copy drives its own region, so synthesis must not merge them.
  for (genvar i = 0; i < COPIES; i++) begin : g_copy
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        copies[i] <= 1'b0;
      end else begin
        copies[i] <= released;
      end
    end
  end

  // In test mode the pin drives every reset net, so that scan controls the resets.
  assign rst_out_n = test_mode ? {COPIES{rst_n}} : copies;

endmodule
