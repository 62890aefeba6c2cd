//==============================================================================
// parent.v    Parent of the block and the DMA stand-in
//==============================================================================

module handoff_parent ();

  poteau_qkv u_block ();

  dma_standin u_dma ();

endmodule
