// Dumps the switching activity of the design under test over a whole bench run, for power analysis.
module bru_power_dump;

  string file;

  initial begin
    if (!$value$plusargs("power_dump=%s", file)) begin
      $fatal(1, "power_dump: no +power_dump=FILE given");
    end
    $dumpfile(file);
    $dumpvars(0, bru_tb.dut);
  end

endmodule

bind bru_tb bru_power_dump u_power_dump ();
