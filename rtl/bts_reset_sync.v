// Reset synchronizer, asynchronous assertion and synchronized release

module bts_reset_sync (
  input  wire clk,
  input  wire rst_n_in,
  input  wire test_mode,
  output wire rst_n_out
);

  reg meta;
  reg sync;

  always @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      meta <= 1'b0;
      sync <= 1'b0;
    end else begin
      meta <= 1'b1;
      sync <= meta;
    end
  end

  // The tester holds the pin inactive in test mode, so scan shift never resets
  assign rst_n_out = test_mode ? rst_n_in : sync;

endmodule
