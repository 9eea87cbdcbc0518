// a small design for the routes' bad-input test: a buffer on the west side
// drives a buffer on the east side, so that the net between them crosses
// the middle of the die
module route_fault (
  input  wire a,
  output wire y
);
  wire b;
  sg13g2_buf_1 west (.A(a), .X(b));
  sg13g2_buf_1 east (.A(b), .X(y));
endmodule
