// bound into the bench from outside, so that the bench itself stays as released; the
// simulator's configuration under tools/ keeps only the macros' signals in the waveform
module macro_trace;
  string path;

  initial if ($value$plusargs("macro_vcd=%s", path)) begin
    $dumpfile(path);
    $dumpvars(0);
  end
endmodule

bind mre_tb macro_trace u_macro_trace ();
