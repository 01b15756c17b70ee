// Heron-CEC sequence store

module heron_sequence (
    input  logic        clk,
    input  logic        port_reset,

    input  logic        read,
    input  logic [8:0]  read_word,
    output logic [63:0] read_data,

    input  logic        request,
    input  logic        request_write,
    input  logic [8:0]  request_word,
    input  logic        request_half,
    input  logic [31:0] request_write_data,
    input  logic [3:0]  request_strobe,
    output logic        ack,
    output logic [31:0] ack_read_data
);

    typedef enum logic [2:0] {
        IDLE,
        FETCH,
        FETCH_WAIT,
        MERGE,
        STORE
    } port_state_t;

    port_state_t  state;
    logic         request_seen;
    logic [63:0]  merged_word;
    logic [7:0]   byte_enable;
    logic [63:0]  write_word;
    logic         port_access;
    logic         port_grant;
    logic         port_macro;
    logic [63:0]  port_word;
    logic         read_macro_issued;
    logic         read_macro_returned;

    logic         macro_enable [2];
    logic         macro_write [2];
    logic [7:0]   macro_address [2];
    logic [63:0]  macro_read_data [2];

    // Yield to the descrambler when it reads the same macro
    assign port_macro = request_word[0];
    assign port_access = state == FETCH || state == STORE;
    assign port_grant = port_access && !(read && read_word[0] == port_macro);

    for (genvar m = 0; m < 2; m++) begin : g_macro
        localparam logic MACRO = m;
        logic reading;
        logic porting;

        assign reading = read && read_word[0] == MACRO;
        assign porting = port_grant && port_macro == MACRO;
        assign macro_enable[m] = reading || porting;
        assign macro_write[m] = porting && state == STORE;
        assign macro_address[m] = reading ? read_word[8:1] : request_word[8:1];

        heron_sram_256x64 u_sram (
            .clk        (clk),
            .enable     (macro_enable[m]),
            .write      (macro_write[m]),
            .address    (macro_address[m]),
            .write_data (merged_word),
            .read_data  (macro_read_data[m])
        );
    end

    // Select the macro a descrambler read went to
    always_ff @(posedge clk) begin
        read_macro_issued <= read_word[0];
        read_macro_returned <= read_macro_issued;
    end

    assign read_data = macro_read_data[read_macro_returned];

    // Serve one register access at a time
    assign port_word = macro_read_data[port_macro];

    always_ff @(posedge clk) begin
        if (port_reset) begin
            state <= IDLE;
            request_seen <= 1'b0;
            ack <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    if (request != request_seen) begin
                        request_seen <= request;
                        state <= FETCH;
                    end
                end
                FETCH: begin
                    if (port_grant) begin
                        state <= FETCH_WAIT;
                    end
                end
                FETCH_WAIT: begin
                    state <= MERGE;
                end
                MERGE: begin
                    if (request_write) begin
                        state <= STORE;
                    end else begin
                        ack <= !ack;
                        state <= IDLE;
                    end
                end
                STORE: begin
                    if (port_grant) begin
                        ack <= !ack;
                        state <= IDLE;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // Place the strobes and data on the named half
    assign byte_enable = request_half ? {request_strobe, 4'b0000} : {4'b0000, request_strobe};
    assign write_word = {request_write_data, request_write_data};

    // Merge the strobed bytes into the fetched word
    always_ff @(posedge clk) begin
        if (state == MERGE) begin
            for (int i = 0; i < 8; i++) begin
                merged_word[8 * i +: 8] <= byte_enable[i] ? write_word[8 * i +: 8] : port_word[8 * i +: 8];
            end
            if (!request_write) begin
                ack_read_data <= request_half ? port_word[63:32] : port_word[31:0];
            end
        end
    end

endmodule
