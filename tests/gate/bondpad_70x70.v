// Bond pad of the pad ring, without function.
module bondpad_70x70 (pad);
  inout pad;
endmodule
