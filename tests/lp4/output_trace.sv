// outputs of the design at every edge of clk and pclk, for a side-by-side compare of two
// copies over a bench run (+output_trace=FILE); bound into the bench from outside
module output_trace;
  string path;
  int    file;

  initial begin
    file = 0;
    if ($value$plusargs("output_trace=%s", path))
      file = $fopen(path, "w");
  end

  always @(posedge mre_tb.dut.clk)
    if (file != 0)
      $fwrite(file, "c %0t %h %b %b %h %b %h %b %b %b\n", $time, mre_tb.dut.scan_out, mre_tb.dut.cin_ready,
              mre_tb.dut.mout_valid, mre_tb.dut.mout_data, mre_tb.dut.mout_last, mre_tb.dut.apb_rdata,
              mre_tb.dut.apb_ready, mre_tb.dut.apb_slverr, mre_tb.dut.irq);

  always @(posedge mre_tb.dut.pclk)
    if (file != 0)
      $fwrite(file, "p %0t %h %b %b %b\n", $time, mre_tb.dut.apb_rdata, mre_tb.dut.apb_ready,
              mre_tb.dut.apb_slverr, mre_tb.dut.irq);

  final if (file != 0) $fclose(file);
endmodule

bind mre_tb output_trace u_output_trace ();
