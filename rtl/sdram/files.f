rtl/sdram/sdram_pads.v
rtl/sdram/sdram_sequencer.v
rtl/sdram/sdram_controller.v
