// Rename port register and credit counter
module rename_out (
  input  logic         clk,
  input  logic         clk_free,
  input  logic         rst_n,
  input  logic         flush,

  // group from the crossbar stage
  input  logic         group_valid,
  input  logic [6:0]   group_tag,
  input  logic [4:0]   group_slot_valid,
  input  logic [499:0] group_ops,

  // credit accounting
  input  logic         pick,
  input  logic         stage_valid,
  input  logic         rename_credit,
  output logic         can_send,

  // rename port
  output logic         rename_valid,
  output logic [6:0]   rename_tag,
  output logic [4:0]   rename_slot_valid,
  output logic [499:0] rename_op
);

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rename_valid <= 1'b0;
    end else begin
      rename_valid <= group_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (group_valid) begin
      rename_tag        <= group_tag;
      rename_slot_valid <= group_slot_valid;
      rename_op         <= group_ops;
    end
  end

  // A credit is taken from the cycle in which fetch_ready can first rise after
  // reset, as the interface says; active_q rises on the same edge.

  // credits: taken at the pick, returned by rename, restored for groups that a
  // flush kills before they reach the port. can_send is registered from the
  // next count, with the pick choosing between the two precomputed outcomes.
  logic       active_q;
  logic       credit_q;
  logic [3:0] count_q;
  logic [3:0] count_base;
  logic       taken;

  assign count_base = count_q + {3'd0, credit_q} + {3'd0, flush & stage_valid};
  assign taken      = pick & !flush;

  always_ff @(posedge clk_free) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      credit_q <= 1'b0;
      count_q  <= 4'd8;
      can_send <= 1'b0;
    end else begin
      active_q <= 1'b1;
      credit_q <= rename_credit & active_q;
      count_q  <= count_base - {3'd0, taken};
      can_send <= taken ? (count_base > 4'd1) : (count_base > 4'd0);
    end
  end

endmodule
