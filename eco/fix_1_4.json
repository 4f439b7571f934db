{
  "module": "fix_1_4",
  "inputs": {
    "pipeline_busy": {"driver": "u_sequencer._330_/Y", "near": "u_sequencer._334_/C"},
    "dump_wait": {"driver": "u_input.dump_wait$_DFF_PN0_/Q", "near": "u_sequencer._333_/A"},
    "result_busy": {"driver": "u_result._0850_/X", "near": "u_sequencer._334_/B"},
    "scan_start": {"driver": "u_sequencer.scan_start$_DFF_PN0_/Q", "near": "u_sequencer.scan_start$_DFF_PN0_/Q"},
    "winner_load": {"driver": "u_result._1171_/Y", "near": "u_result._1211_/B2"},
    "res37_old": {"driver": "u_result._1150_/Y", "near": "u_result._1150_/Y"}
  },
  "outputs": {
    "res37_next": {"loads": ["u_result.res_data[37]$_DFFE_PN0P_/D"]}
  },
  "registers": {
    "held": {"rtl": "u_sequencer.scan_held", "d": "held_next", "q": "held"},
    "waited": {"rtl": "u_result.waited", "d": "waited_next", "q": "waited"}
  }
}
