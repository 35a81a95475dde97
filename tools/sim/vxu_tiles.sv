module vxu_tiles;

  defparam vxu_tb.dut.TILES = `VXU_TILES;

endmodule
