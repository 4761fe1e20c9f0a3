`timescale 1ns / 10ps
// Clock gate cell for the stuck-at check, renamed for each gate master of a netlist

// Latch open while the clock is low. An unknown clock keeps the state only
// where the enable agrees with it.
primitive atpg_icg_latch (state, clock, enable);
  output state;
  reg state;
  input clock, enable;
  table
  // clock enable : state : next
       0      0   :   ?   :  0;
       0      1   :   ?   :  1;
       1      ?   :   ?   :  -;
       x      0   :   0   :  -;
       x      1   :   1   :  -;
  endtable
endprimitive

module atpg_icg (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  wire enable;
  wire state;

  or (enable, ENA, SE);
  atpg_icg_latch (state, CLK, enable);
  and (GCLK, CLK, state);

endmodule
