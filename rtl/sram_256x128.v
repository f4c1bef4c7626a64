module sram_256x128 (
    input clk,
    input read_enable,
    input write_enable,
    input [7:0] read_address,
    input [7:0] write_address,
    input [127:0] write_data,
    output [127:0] read_data
);

wire [7:0] address = write_enable ? write_address : read_address;

fakeram_256x128 u_macro (
    .rd_out(read_data),
    .addr_in(address),
    .we_in(write_enable),
    .wd_in(write_data),
    .clk(clk),
    .ce_in(read_enable | write_enable)
);

// Single port: a write in a read cycle would return the wrong word. The user checks it from
// its first reset on (slice_colsum), since the enables are unknown before any reset.

endmodule
