module dpc ();
endmodule
