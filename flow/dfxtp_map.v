// Maps a plain positive-edge flop to the library's sky130_fd_sc_hd__dfxtp_1
// under its own name, for flops that the synthesis script maps ahead of the
// optimisation (flow/synth.tcl, the corrector's lane positions).
module \$_DFF_P_ (input D, input C, output Q);
  sky130_fd_sc_hd__dfxtp_1 _TECHMAP_REPLACE_ (.CLK(C), .D(D), .Q(Q));
endmodule
