// Bond pad: a metal landing with one terminal and no logic.
module bondpad_70x70 (
  input wire pad
);

endmodule
