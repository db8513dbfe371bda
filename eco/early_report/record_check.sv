// Record reads of the completion table against its record writes, bound
// into gct for RTL runs only
module gct_record_check (
  input logic       clk,
  input logic       rst_n,
  input logic       commit,
  input logic [5:0] head_entry,
  input logic       ram_wr_en,
  input logic [5:0] ram_wr_addr,
  input logic [5:0] ram_rd_addr
);

  // the read that a commit in this cycle uses, made at the last edge
  logic [5:0] read_addr_q;
  logic       read_met_write_q;
  logic       started_q;

  always_ff @(posedge clk) begin
    read_addr_q      <= ram_rd_addr;
    read_met_write_q <= ram_wr_en && (ram_wr_addr == ram_rd_addr);
    started_q        <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (rst_n && started_q && commit) begin
      if (read_addr_q != head_entry) begin
        $error("FAIL: record check: commit of entry %0d uses the read of entry %0d", head_entry, read_addr_q);
      end
      if (read_met_write_q) begin
        $error("FAIL: record check: commit of entry %0d uses a read made in the cycle of its record's write",
               head_entry);
      end
    end
  end

endmodule

bind gct gct_record_check u_record_check (.*);
