// bank reads against search results whose candidate was already claimed, over a bench run
module claimed_share;
  localparam int LANES = 4;

  longint bank_reads;
  longint results;
  longint claimed;
  longint claimed_matches;

  initial begin
    bank_reads = 0;
    results = 0;
    claimed = 0;
    claimed_matches = 0;
  end

  always @(posedge mre_tb.dut.core_clk) begin
    bank_reads += $countones(mre_tb.dut.bank_b_ren);
    if (mre_tb.dut.u_group.srch_res_valid) begin
      for (int lane = 0; lane < LANES; lane++) begin
        logic [6:0] index;
        index = mre_tb.dut.u_group.srch_res_index[7 * lane +: 7];
        if (LANES == 4) index[1:0] = 2'(lane);
        results++;
        if (mre_tb.dut.u_group.claimed_row[index]) begin
          claimed++;
          if (mre_tb.dut.u_group.srch_res_match[lane]) claimed_matches++;
        end
      end
    end
  end

  final $display("CLAIMED bank_reads %0d results %0d claimed %0d claimed_matches %0d", bank_reads, results,
                 claimed, claimed_matches);
endmodule

bind mre_tb claimed_share u_claimed_share ();
