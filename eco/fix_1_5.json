{
  "module": "fix_1_5",
  "prefix": "fix15_",
  "inputs": {
    "toggle_next": {"driver": "u_ring._192_/X", "near": "u_ring.update_toggle$_DFFE_PN0P_/D"},
    "ring_rst_n": {"driver": "load_slew487/X", "near": "u_ring.update_toggle$_DFFE_PN0P_/RESET_B"}
  },
  "outputs": {
    "toggle_d": {"loads": ["u_ring.update_toggle$_DFFE_PN0P_/D"]}
  },
  "ties": {
    "u_ring.update_toggle$_DFFE_PN0P_/RESET_B": {"net": "tie_high_31_net", "value": 1}
  }
}
