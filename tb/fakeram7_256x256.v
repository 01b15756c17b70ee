// Comb grid macro model

module fakeram7_256x256 (
    rd_out,
    addr_in,
    we_in,
    wd_in,
    clk,
    ce_in
);

    parameter BITS = 256;
    parameter WORD_DEPTH = 256;
    parameter ADDR_WIDTH = 8;

    output reg [BITS-1:0]   rd_out;
    input  [ADDR_WIDTH-1:0] addr_in;
    input                   we_in;
    input  [BITS-1:0]       wd_in;
    input                   clk;
    input                   ce_in;

    reg [BITS-1:0] mem [0:WORD_DEPTH-1];
    integer j;

    // Produce an unknown word, random where the simulator has no X
    function [BITS-1:0] unknown_word;
        input dummy;
        integer k;
        begin
            unknown_word = {BITS{1'bx}};
`ifdef VERILATOR
            for (k = 0; k < BITS; k = k + 32) begin
                unknown_word[k +: 32] = $urandom;
            end
`endif
        end
    endfunction

    always @(posedge clk) begin
        // Corrupt the array on an unknown control
        if (^{ce_in, we_in, addr_in} === 1'bx && ce_in !== 1'b0) begin
            for (j = 0; j < WORD_DEPTH; j = j + 1) begin
                mem[j] <= {BITS{1'bx}};
            end
            rd_out <= {BITS{1'bx}};
            $display("warning: fakeram7_256x256 %m corrupted: ce_in=%b we_in=%b addr_in=%h", ce_in, we_in, addr_in);
        end

        // Replace the word on a write
        else if (ce_in && we_in) begin
            mem[addr_in] <= wd_in;
            rd_out <= unknown_word(1'b0);
        end

        // Read
        else if (ce_in) begin
            rd_out <= mem[addr_in];
        end

        else begin
            rd_out <= unknown_word(1'b0);
        end
    end

endmodule
