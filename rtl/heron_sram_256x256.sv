// Comb grid SRAM wrapper

module heron_sram_256x256 (
    input  logic         clk,
    input  logic         enable,
    input  logic         write,
    input  logic [7:0]   address,
    input  logic [255:0] write_data,
    output logic [255:0] read_data
);

    logic [255:0] macro_data;
    logic         read_pending;

    fakeram7_256x256 u_macro (
        .clk     (clk),
        .ce_in   (enable),
        .we_in   (write),
        .addr_in (address),
        .wd_in   (write_data),
        .rd_out  (macro_data)
    );

    // Register the read data, only in the cycle after a read
    always_ff @(posedge clk) begin
        read_pending <= enable && !write;
        if (read_pending) begin
            read_data <= macro_data;
        end
    end

endmodule
