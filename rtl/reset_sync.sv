// Reset synchronizer: a pair of flops that clear at once and release after two
// clock edges, then two plain flops, so that the reset reaches the domain on a
// clock edge in both directions. In scan mode the raw input is passed on so
// that the tester controls reset.
module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic meta_n;
  logic sync_n;
  logic stage_n;
  logic timed_n;

  // pulse catcher
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      meta_n <= 1'b0;
      sync_n <= 1'b0;
    end else begin
      meta_n <= 1'b1;
      sync_n <= meta_n;
    end
  end

  // The clear of sync_n has no timing relation to clk, so it must not fan out
  // to synchronous resets, clock-gate enables or macro controls: a fall just
  // before an edge would reach some registers in that cycle and others in the
  // next. stage_n may go metastable on that fall and timed_n waits for it.
  always_ff @(posedge clk) begin
    stage_n <= sync_n;
    timed_n <= stage_n;
  end

  // scan bypass
  assign rst_out_n = scan_mode ? rst_in_n : timed_n;

endmodule
