// Bad input for the withdrawn shape check: one bank still on the old macro
module bad_bank (input clk);
  fakeram_256x128 u_old (.clk(clk));
  fakeram_256x64 u_new (.clk(clk));
endmodule
