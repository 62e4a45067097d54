// Prints when the workload test starts its uplink measurement, read from the testbench.
module workload_window;
  initial begin
    wait (sennar_fhp_tb.ul_measure);
    $display("POWER WINDOW FROM %0d ps", longint'($realtime * 1000.0));
  end
endmodule
