// Priority encoder: the lowest set bit of a request vector.
module lane_first_set #(
  parameter int WIDTH = 4,
  parameter int INDEX_BITS = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0]      request,
  output logic                  found,
  output logic [INDEX_BITS-1:0] index
);

  always_comb begin
    index = '0;
    for (int i = WIDTH - 1; i >= 0; i--) begin
      if (request[i]) begin
        index = INDEX_BITS'(i);
      end
    end
  end

  assign found = |request;

endmodule
