module pimc_power_dump;

  realtime stop_ns;
  string dump_name;

  initial begin
    if ($value$plusargs("dump=%s", dump_name)) begin
      $dumpfile(dump_name);
      $dumpvars(0, pimc_tb.dut);
    end
  end

  // the simulator's SAIF counts from time zero, so a window is taken as
  // the difference of two runs, one stopped at each end of it
  initial begin
    if ($value$plusargs("stop_ns=%f", stop_ns)) begin
      #(stop_ns);
      $display("power dump stopped at %0.1f ns", $realtime);
      $finish(0);
    end
  end

endmodule

bind pimc_tb pimc_power_dump power_dump ();
