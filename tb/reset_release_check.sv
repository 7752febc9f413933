// Checks that a handshake register is low in the first cycle after its reset gate opens.
module reset_release_check (
  input logic clk,
  input logic port_rst_n,   // the reset gate at the output pin
  input logic handshake     // the register behind the gate
);

  logic gate_shut;          // port_rst_n as the last edge found it
  logic armed = 1'b0;

  always_ff @(posedge clk) begin
    gate_shut <= port_rst_n !== 1'b1;
    if (port_rst_n === 1'b0 && !armed) begin
      armed <= 1'b1;
      $display("release_check armed in %m");
    end
  end

  // The constraints leave the path from the synchronizer to the pin untimed,
  // which holds only while the register is still low when the gate opens.
  always @(negedge clk) begin
    if (armed && gate_shut && port_rst_n === 1'b1) begin
      assert (handshake === 1'b0)
        else $error("handshake register high when its reset gate opened in %m");
    end
  end

endmodule
