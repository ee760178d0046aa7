`timescale 1ns/1ps

module power_bench;

  rake_tb bench ();

  // ACTIVITY WINDOW
  // The simulator's SAIF writer ignores $dumpoff, so tracing begins at the window's start and
  // the run ends at its close. Without the three plusargs the bench runs whole and untraced.
  string file;
  real   start_ns;
  real   end_ns;

  initial begin
    if ($value$plusargs("saif=%s", file) && $value$plusargs("saif_start_ns=%f", start_ns) &&
        $value$plusargs("saif_end_ns=%f", end_ns)) begin
      $dumpfile(file);
      #(start_ns);
      $dumpvars(0, bench.dut);
      #(end_ns - start_ns);
      $display("SAIF %s from %0.1f ns to %0.1f ns", file, start_ns, end_ns);
      $finish;
    end
  end

endmodule
