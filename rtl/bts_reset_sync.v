// Reset synchronizer, asynchronous assertion and synchronized release

module bts_reset_sync (
  input  wire clk,
  input  wire rst_n_in,
  input  wire test_mode,
  output wire rst_n_out
);

  reg meta;
  reg sync;
  wire test_mode_n;

  always @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      meta <= 1'b0;
      sync <= 1'b0;
    end else begin
      meta <= 1'b1;
      sync <= meta;
    end
  end

  // test-mode bypass
  // The tester holds the pin inactive in test mode, so scan shift never
  // resets. The select is a kit cell so that synthesis can't fold the raw pin
  // into the logic behind it, where it would reach flops in functional mode.
  INVx1_ASAP7_75t_R u_test_mode_n (
    .A(test_mode),
    .Y(test_mode_n)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1(test_mode),
    .A2(rst_n_in),
    .B1(test_mode_n),
    .B2(sync),
    .Y(rst_n_out)
  );

endmodule
