// Rail-off bad input: isolation of slice 2 tied off

// The clamps of slice 2 are held open and the top's synchronized isolation
// is tied low, so the parked slice's unknown outputs reach the crossbar's
// input registers. The clamps alone leak nothing, because the crossbar, wake
// fan-out and register port also hold off on the synchronized arr_iso.
module rail_off_clamp_open;

initial begin
    force rail_off_tb.dut.u_iso2.pass = 1'b1;
    force rail_off_tb.dut.array_isolated = 1'b0;
end

endmodule
