// Reset port register

module heron_reset_register (
    input  logic clk,
    input  logic reset_in_n,
    output logic reset
);

    logic port_reset;

    // Register the port, then drive the distribution from a second flop
    always_ff @(posedge clk) begin
        port_reset <= !reset_in_n;
        reset <= port_reset;
    end

endmodule
