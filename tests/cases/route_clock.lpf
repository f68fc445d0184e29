# clock of the small pipeline in the routing-stage test
FREQUENCY PORT "clk" 100.0 MHz;
