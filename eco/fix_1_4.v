// Logic of release 1.4's winner word bit 37 between release 1.3's nets and the two new registers.
module fix_1_4 (
  input  pipeline_busy,   // some stage of the sequencer's pipeline is set
  input  dump_wait,
  input  result_busy,
  input  scan_start,
  input  winner_load,     // the output register loads the winner word
  input  res37_old,       // release 1.3's next state of res_data[37]
  input  held,            // u_sequencer.scan_held
  input  waited,          // u_result.waited
  output held_next,
  output waited_next,
  output res37_next
);

  assign held_next = dump_wait & (held | (~pipeline_busy & result_busy));
  assign waited_next = scan_start ? held : waited;

  // Release 1.3 loads 0 into bit 37 with the winner word, so its next state is 0 whenever
  // winner_load is set.
  assign res37_next = res37_old | (winner_load & waited);

endmodule
