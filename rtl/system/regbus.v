// ============================================================================
// regbus.v  Register decode, system registers and core access
// ============================================================================

module regbus #(
    parameter CORE_TIMEOUT = 30
) (
    input  wire        reg_clk,
    input  wire        reg_rst,

    // from the SPI slave
    input  wire        bus_valid,
    input  wire        bus_write,
    input  wire [15:0] bus_addr,
    input  wire [31:0] bus_wdata,
    output reg  [31:0] bus_rdata,

    // core register access
    output wire        core_valid,
    input  wire        core_ready,
    output reg         core_write,
    output reg  [15:0] core_addr,
    output reg  [31:0] core_wdata,
    input  wire        core_resp_valid,
    input  wire [31:0] core_resp_rdata,

    // status, reg domain
    input  wire [2:0]  pll_locked,
    input  wire [4:0]  clock_present,
    input  wire [39:0] clock_count,
    input  wire        wdog_expired,

    // watchdog
    output reg         wdog_kick,
    output reg         wdog_timeout_write,
    output reg  [15:0] wdog_timeout,

    // MDIO and PHY
    output reg         mdio_start,
    output reg         mdio_read,
    output reg  [4:0]  mdio_phy,
    output reg  [4:0]  mdio_register,
    output reg  [15:0] mdio_wdata,
    input  wire        mdio_busy,
    input  wire [15:0] mdio_rdata,
    output reg         phy_reset
);

    `include "register_map.vh"

    localparam [15:0] DEFAULT_WDOG_TIMEOUT = 16'd2400;

    wire local_access = (bus_addr[15:8] == 8'h00);

    // PLL lock inputs are asynchronous
    wire [2:0] locked;

    genvar i;
    generate
        for (i = 0; i < 3; i = i + 1) begin : lock_sync
            sync_bit sync (
                .clk (reg_clk),
                .rst (reg_rst),
                .d   (pll_locked[i]),
                .q   (locked[i])
            );
        end
    endgenerate

    // system registers
    reg        bus_timeout;
    reg [31:0] local_rdata;

    always @(*) begin
        local_rdata = 32'd0;
        case ({bus_addr[7:2], 2'b00})
            REG_ID[7:0]            : local_rdata = REG_ID_VALUE;
            REG_PLL_LOCK[7:0]      : local_rdata = {29'd0, locked};
            REG_CLOCK_PRESENT[7:0] : local_rdata = {27'd0, clock_present};
            REG_CONTROL[7:0]       : local_rdata = {31'd0, phy_reset};
            REG_BUS_STATUS[7:0]    : local_rdata = {31'd0, bus_timeout};
            REG_WDOG_TIMEOUT[7:0]  : local_rdata = {16'd0, wdog_timeout};
            REG_WDOG_STATUS[7:0]   : local_rdata = {31'd0, wdog_expired};
            REG_MDIO_STATUS[7:0]   : local_rdata = {mdio_busy, 15'd0, mdio_rdata};
            8'h40                  : local_rdata = {24'd0, clock_count[7:0]};
            8'h44                  : local_rdata = {24'd0, clock_count[15:8]};
            8'h48                  : local_rdata = {24'd0, clock_count[23:16]};
            8'h4C                  : local_rdata = {24'd0, clock_count[31:24]};
            8'h50                  : local_rdata = {24'd0, clock_count[39:32]};
            default                : local_rdata = 32'd0;
        endcase
    end

    // core access with time-out
    // The request is held three times with voted feedback, so that one upset
    // cannot send the last access to the core again.
    reg        waiting;
    reg [5:0]  wait_count;
    wire [2:0] valid_copies;
    wire       valid_voted = (valid_copies[0] & valid_copies[1]) | (valid_copies[0] & valid_copies[2])
                             | (valid_copies[1] & valid_copies[2]);
    wire       valid_next  = (bus_valid && !local_access)
                             || (valid_voted && !core_ready && !(waiting && (core_resp_valid || wait_count == CORE_TIMEOUT)));

    assign core_valid = valid_voted;

    genvar c;
    generate
        for (c = 0; c < 3; c = c + 1) begin : valid_copy
            (* keep_hierarchy *)
            copy_flag flag (
                .clk (reg_clk),
                .rst (reg_rst),
                .d   (valid_next),
                .q   (valid_copies[c])
            );
        end
    endgenerate

    always @(posedge reg_clk or posedge reg_rst)
        if (reg_rst) begin
            bus_rdata          <= 32'd0;
            core_write         <= 1'b0;
            core_addr          <= 16'd0;
            core_wdata         <= 32'd0;
            waiting            <= 1'b0;
            wait_count         <= 6'd0;
            bus_timeout        <= 1'b0;
            wdog_kick          <= 1'b0;
            wdog_timeout_write <= 1'b0;
            wdog_timeout       <= DEFAULT_WDOG_TIMEOUT;
            mdio_start         <= 1'b0;
            mdio_read          <= 1'b0;
            mdio_phy           <= 5'd0;
            mdio_register      <= 5'd0;
            mdio_wdata         <= 16'd0;
            phy_reset          <= 1'b0;
        end else begin
            wdog_kick          <= 1'b0;
            wdog_timeout_write <= 1'b0;
            mdio_start         <= 1'b0;

            if (waiting) begin
                wait_count <= wait_count + 6'd1;
                if (core_resp_valid) begin
                    bus_rdata  <= core_resp_rdata;
                    waiting    <= 1'b0;
                end else if (wait_count == CORE_TIMEOUT) begin
                    // The core is in reset or lost the request, so the access ends with a marker.
                    bus_rdata   <= BUS_TIMEOUT_VALUE;
                    bus_timeout <= 1'b1;
                    waiting     <= 1'b0;
                end
            end

            if (bus_valid && local_access) begin
                bus_rdata <= local_rdata;
                if (bus_write)
                    case ({bus_addr[7:2], 2'b00})
                        REG_CONTROL[7:0]      : phy_reset <= bus_wdata[0];
                        REG_BUS_STATUS[7:0]   : bus_timeout <= bus_timeout & !bus_wdata[0];
                        REG_WDOG_KICK[7:0]    : wdog_kick <= (bus_wdata == WDOG_KICK_KEY);
                        REG_WDOG_TIMEOUT[7:0] : begin
                            wdog_timeout       <= bus_wdata[15:0];
                            wdog_timeout_write <= 1'b1;
                        end
                        REG_MDIO_COMMAND[7:0] : if (!mdio_busy) begin
                            mdio_start    <= 1'b1;
                            mdio_read     <= bus_wdata[30];
                            mdio_phy      <= bus_wdata[25:21];
                            mdio_register <= bus_wdata[20:16];
                            mdio_wdata    <= bus_wdata[15:0];
                        end
                        default : ;
                    endcase
            end else if (bus_valid) begin
                core_write <= bus_write;
                core_addr  <= bus_addr;
                core_wdata <= bus_wdata;
                waiting    <= 1'b1;
                wait_count <= 6'd0;
            end
        end

endmodule
