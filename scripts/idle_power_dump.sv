module idle_power_dump;

  vdfe_tb bench ();

  string dump_file;
  real full_from_ns;
  real full_to_ns;
  real quiet_from_ns;
  real quiet_to_ns;

  // the dump covers the two windows alone, since the whole workload of the gate netlist runs to gigabytes
  initial begin
    if (!$value$plusargs("dump=%s", dump_file))
      dump_file = "workload.vcd";
    if (!$value$plusargs("full_from_ns=%f", full_from_ns)
        || !$value$plusargs("full_to_ns=%f", full_to_ns)
        || !$value$plusargs("quiet_from_ns=%f", quiet_from_ns)
        || !$value$plusargs("quiet_to_ns=%f", quiet_to_ns))
      $fatal(1, "idle power dump: give +full_from_ns, +full_to_ns, +quiet_from_ns and +quiet_to_ns");
    #(full_from_ns * 1ns);
    $dumpfile(dump_file);
    $dumpvars(0, bench.dut);
    #((full_to_ns - full_from_ns) * 1ns);
    $dumpoff;
    #((quiet_from_ns - full_to_ns) * 1ns);
    $dumpon;
    #((quiet_to_ns - quiet_from_ns) * 1ns);
    $dumpoff;
  end

endmodule
