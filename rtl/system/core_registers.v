// ============================================================================
// core_registers.v  Triplicated core configuration and event counters
// ============================================================================

module core_registers #(
    parameter PORTS         = 4,
    parameter LINKS         = 8,
    parameter COUNTER_WIDTH = 16,
    parameter CMD_BITS      = 72,
    parameter CFG_BITS      = 26
) (
    input  wire                        core_clk,
    input  wire [2:0]                  core_rst_tmr,
    input  wire                        reg_clk,
    input  wire                        reg_rst,

    // register access, reg domain
    input  wire                        req_valid,
    output wire                        req_ready,
    input  wire                        req_write,
    input  wire [15:0]                 req_addr,
    input  wire [31:0]                 req_wdata,
    output wire                        resp_valid,
    output wire [31:0]                 resp_rdata,

    // voted configuration
    output wire [48*PORTS-1:0]         cfg_local_mac,
    output wire [48*PORTS-1:0]         cfg_remote_mac,
    output wire [32*PORTS-1:0]         cfg_local_ip,
    output wire [32*PORTS-1:0]         cfg_remote_ip,
    output wire [16*PORTS-1:0]         cfg_local_udp,
    output wire [16*PORTS-1:0]         cfg_remote_udp,
    output wire [16*PORTS-1:0]         cfg_flush_cycles,
    output wire [7*LINKS-1:0]          cfg_delay,

    // per-copy commands and configuration, copy c of port p at 3*p + c
    output wire [3*PORTS-1:0]          cmd_valid_tmr,
    output wire [3*CMD_BITS*PORTS-1:0] cmd_data_tmr,
    input  wire [3*PORTS-1:0]          cmd_done_tmr,
    input  wire [6*PORTS-1:0]          cmd_result_tmr,
    output wire [3*CFG_BITS*PORTS-1:0] cfg_tmr,

    // clock loss, per copy, reg domain in and core domain out
    input  wire [3*PORTS-1:0]          clock_lost_tmr,
    output wire [3*PORTS-1:0]          port_down_tmr,
    output wire [PORTS-1:0]            port_down,

    // event strobes and status
    input  wire [5*LINKS-1:0]          link_events,
    input  wire [LINKS-1:0]            link_aligned,
    input  wire [16*PORTS-1:0]         engine_events,
    input  wire [8*PORTS-1:0]          datapath_events,
    input  wire [8*PORTS-1:0]          mac_events,
    input  wire [PORTS-1:0]            conn_reset_events,

    // scrubber registers
    output wire [7:0]                  scrub_address,
    input  wire [31:0]                 scrub_rdata,
    output reg                         scrub_clear,
    output reg  [31:0]                 scrub_clear_mask
);

    `include "register_map.vh"

    localparam PORT_BITS   = 317;
    localparam LINK_BASE   = PORTS * PORT_BITS;
    localparam STATE_BITS  = LINK_BASE + 7 * LINKS + 2;
    localparam EVENTS      = 5 * LINKS + 32 * PORTS + PORTS;
    localparam ENGINE_BASE = 5 * LINKS;
    localparam PATH_BASE   = ENGINE_BASE + 16 * PORTS;
    localparam MAC_BASE    = PATH_BASE + 8 * PORTS;
    localparam RESET_BASE  = MAC_BASE + 8 * PORTS;

    wire core_rst;

    vote3 reset_voter (
        .a (core_rst_tmr[0]),
        .b (core_rst_tmr[1]),
        .c (core_rst_tmr[2]),
        .y (core_rst)
    );

    // ========================================================================
    // Register crossing, one chain per copy
    // ========================================================================
    wire [2:0]      src_ready;
    wire [2:0]      request_valid;
    wire [3*49-1:0] request_data;
    wire [2:0]      issue;
    wire [3*STATE_BITS-1:0] state;
    wire [3*PORTS-1:0]      copy_cmd_valid;

    assign req_ready = &src_ready;

    genvar c;
    genvar p;
    generate
        for (c = 0; c < 3; c = c + 1) begin : copy
            (* keep_hierarchy *)
            sync_bus #(.WIDTH(49)) crossing (
                .src_clk   (reg_clk),
                .src_rst   (reg_rst),
                .src_valid (req_valid && req_ready),
                .src_data  ({req_write, req_addr[15:2], 2'b00, req_wdata}),
                .src_ready (src_ready[c]),
                .dst_clk   (core_clk),
                .dst_rst   (core_rst_tmr[c]),
                .dst_valid (request_valid[c]),
                .dst_data  (request_data[49*c +: 49])
            );

            (* keep_hierarchy *)
            config_copy #(
                .COPY       (c),
                .PORTS      (PORTS),
                .LINKS      (LINKS),
                .STATE_BITS (STATE_BITS)
            ) registers (
                .core_clk      (core_clk),
                .core_rst      (core_rst_tmr[c]),
                .request_valid (request_valid[c]),
                .request_data  (request_data[49*c +: 49]),
                .issue         (issue[c]),
                .state_a       (state[0 +: STATE_BITS]),
                .state_b       (state[STATE_BITS +: STATE_BITS]),
                .state_c       (state[2*STATE_BITS +: STATE_BITS]),
                .state         (state[c*STATE_BITS +: STATE_BITS]),
                .cmd_valid     (copy_cmd_valid[c*PORTS +: PORTS]),
                .cmd_done      (done_of_copy(cmd_done_tmr, c)),
                .cmd_result    (result_of_copy(cmd_result_tmr, c))
            );

            for (p = 0; p < PORTS; p = p + 1) begin : port
                wire [STATE_BITS-1:0] own = state[c*STATE_BITS +: STATE_BITS];
                localparam B = p * PORT_BITS;

                assign cmd_valid_tmr[3*p + c] = copy_cmd_valid[c*PORTS + p];
                assign cmd_data_tmr[(3*p + c)*CMD_BITS +: CMD_BITS] = {
                    own[B + 315 +: 2],      // op
                    own[B + 242],           // ordered
                    own[B + 234 +: 8],      // connection
                    own[B + 243 +: 16],     // incarnation
                    own[B + 259 +: 13],     // quota
                    own[B + 272 +: 16],     // request window
                    own[B + 288 +: 16]      // data window
                };
                assign cfg_tmr[(3*p + c)*CFG_BITS +: CFG_BITS] = {
                    own[B + 192 +: 6],      // retransmit time-out in sweeps
                    own[B + 202 +: 16],     // probe interval
                    own[B + 198 +: 4]       // max retry
                };

                (* keep_hierarchy *)
                sync_bit #(.RESET_VALUE(1'b1)) lost_sync (
                    .clk (core_clk),
                    .rst (core_rst_tmr[c]),
                    .d   (clock_lost_tmr[3*p + c]),
                    .q   (port_down_tmr[3*p + c])
                );
            end
        end
    endgenerate

    function [PORTS-1:0] done_of_copy;
        input [3*PORTS-1:0] done;
        input integer       which;
        integer             i;
        begin
            for (i = 0; i < PORTS; i = i + 1)
                done_of_copy[i] = done[3*i + which];
        end
    endfunction

    function [2*PORTS-1:0] result_of_copy;
        input [6*PORTS-1:0] result;
        input integer       which;
        integer             i;
        begin
            for (i = 0; i < PORTS; i = i + 1)
                result_of_copy[2*i +: 2] = result[6*i + 2*which +: 2];
        end
    endfunction

    // ========================================================================
    // Voted outputs
    // ========================================================================
    wire [STATE_BITS-1:0] voted;
    wire [48:0]           request;
    wire                  issue_voted;

    vote3 #(.WIDTH(STATE_BITS)) state_voter (
        .a (state[0 +: STATE_BITS]),
        .b (state[STATE_BITS +: STATE_BITS]),
        .c (state[2*STATE_BITS +: STATE_BITS]),
        .y (voted)
    );

    vote3 #(.WIDTH(50)) request_voter (
        .a ({issue[0], request_data[0 +: 49]}),
        .b ({issue[1], request_data[49 +: 49]}),
        .c ({issue[2], request_data[98 +: 49]}),
        .y ({issue_voted, request})
    );

    generate
        for (p = 0; p < PORTS; p = p + 1) begin : voted_port
            localparam B = p * PORT_BITS;
            assign cfg_local_mac[48*p +: 48]    = voted[B + 0 +: 48];
            assign cfg_remote_mac[48*p +: 48]   = voted[B + 48 +: 48];
            assign cfg_local_ip[32*p +: 32]     = voted[B + 96 +: 32];
            assign cfg_remote_ip[32*p +: 32]    = voted[B + 128 +: 32];
            assign cfg_local_udp[16*p +: 16]    = voted[B + 160 +: 16];
            assign cfg_remote_udp[16*p +: 16]   = voted[B + 176 +: 16];
            assign cfg_flush_cycles[16*p +: 16] = voted[B + 218 +: 16];

            vote3 down_voter (
                .a (port_down_tmr[3*p]),
                .b (port_down_tmr[3*p + 1]),
                .c (port_down_tmr[3*p + 2]),
                .y (port_down[p])
            );
        end
    endgenerate

    assign cfg_delay = voted[LINK_BASE +: 7*LINKS];

    // ========================================================================
    // Event counters
    // ========================================================================
    wire [EVENTS-1:0]               events = {conn_reset_events, mac_events, datapath_events,
                                              engine_events, link_events};
    reg  [EVENTS*COUNTER_WIDTH-1:0] counts;
    integer e;

    always @(posedge core_clk or posedge core_rst)
        if (core_rst)
            counts <= {EVENTS*COUNTER_WIDTH{1'b0}};
        else
            for (e = 0; e < EVENTS; e = e + 1)
                if (events[e])
                    counts[e*COUNTER_WIDTH +: COUNTER_WIDTH] <=
                        counts[e*COUNTER_WIDTH +: COUNTER_WIDTH] + 1'b1;

    // ========================================================================
    // Read pipeline
    // ========================================================================
    // A read takes four stages after the address (per-port words, block
    // words, final word, response) because the counters spread over much of
    // the die. The answer is needed within the SPI dummy byte, so the extra
    // cycles cost nothing.
    localparam W = COUNTER_WIDTH;

    reg        word_stage;
    reg        block_stage;
    reg        final_stage;
    reg        respond;
    reg [15:0] read_address;
    reg [31:0] read_data;

    assign scrub_address = read_address[7:0];

    wire [1:0] read_port   = read_address[11:10];
    wire [9:0] read_offset = read_address[9:0];
    wire [2:0] read_link   = read_address[6:4];

    wire engine_hit = (read_offset >= REG_ENGINE_COUNT[9:0]) && (read_offset < REG_DATAPATH_COUNT[9:0]);
    wire path_hit   = (read_offset >= REG_DATAPATH_COUNT[9:0]) && (read_offset < REG_MAC_COUNT[9:0]);
    wire mac_hit    = (read_offset >= REG_MAC_COUNT[9:0]) && (read_offset < REG_CONN_RESETS[9:0]);

    // stage one: per-port and per-link words, cut with constant slices
    reg [32*PORTS-1:0] config_word;
    reg [W*PORTS-1:0]  engine_word;
    reg [W*PORTS-1:0]  path_word;
    reg [W*PORTS-1:0]  mac_word;
    reg [32*LINKS-1:0] link_word;

    generate
        for (p = 0; p < PORTS; p = p + 1) begin : port_read
            localparam B = p * PORT_BITS;
            reg  [31:0]   value;
            wire [16*W-1:0] engine = counts[(ENGINE_BASE + 16*p)*W +: 16*W];
            wire [8*W-1:0]  path   = counts[(PATH_BASE + 8*p)*W +: 8*W];
            wire [8*W-1:0]  mac    = counts[(MAC_BASE + 8*p)*W +: 8*W];

            always @(*)
                case (read_offset)
                    REG_LOCAL_MAC_HIGH[9:0]  : value = {16'd0, voted[B + 32 +: 16]};
                    REG_LOCAL_MAC_LOW[9:0]   : value = voted[B + 0 +: 32];
                    REG_REMOTE_MAC_HIGH[9:0] : value = {16'd0, voted[B + 80 +: 16]};
                    REG_REMOTE_MAC_LOW[9:0]  : value = voted[B + 48 +: 32];
                    REG_LOCAL_IP[9:0]        : value = voted[B + 96 +: 32];
                    REG_REMOTE_IP[9:0]       : value = voted[B + 128 +: 32];
                    REG_UDP_PORTS[9:0]       : value = {voted[B + 176 +: 16], voted[B + 160 +: 16]};
                    REG_RETRANSMIT[9:0]      : value = {12'd0, voted[B + 198 +: 4], 10'd0, voted[B + 192 +: 6]};
                    REG_PROBE_INTERVAL[9:0]  : value = {16'd0, voted[B + 202 +: 16]};
                    REG_FLUSH_CYCLES[9:0]    : value = {16'd0, voted[B + 218 +: 16]};
                    REG_PORT_STATUS[9:0]     : value = {31'd0, port_down[p]};
                    REG_CONN_TARGET[9:0]     : value = {voted[B + 243 +: 16], 7'd0, voted[B + 242],
                                                        voted[B + 234 +: 8]};
                    REG_CONN_QUOTA[9:0]      : value = {19'd0, voted[B + 259 +: 13]};
                    REG_CONN_WINDOWS[9:0]    : value = {voted[B + 288 +: 16], voted[B + 272 +: 16]};
                    REG_CONN_COMMAND[9:0]    : value = {16'd0, voted[B + 307 +: 8], 3'd0, voted[B + 304],
                                                        2'd0, voted[B + 305 +: 2]};
                    REG_CONN_RESETS[9:0]     : value = widen(counts[(RESET_BASE + p)*W +: W]);
                    default                  : value = 32'd0;
                endcase

            always @(posedge core_clk)
                if (word_stage) begin
                    config_word[32*p +: 32] <= value;
                    engine_word[W*p +: W]   <= engine[W*read_offset[5:2] +: W];
                    path_word[W*p +: W]     <= path[W*read_offset[4:2] +: W];
                    mac_word[W*p +: W]      <= mac[W*read_offset[4:2] +: W];
                end
        end

        for (p = 0; p < LINKS; p = p + 1) begin : link_read
            reg [31:0] value;

            always @(*)
                case (read_address[3:0])
                    4'h0    : value = {15'd0, link_aligned[p], 9'd0, voted[LINK_BASE + 7*p +: 7]};
                    4'h4    : value = {half(counts[(5*p + 1)*W +: W]), half(counts[5*p*W +: W])};
                    4'h8    : value = {half(counts[(5*p + 3)*W +: W]), half(counts[(5*p + 2)*W +: W])};
                    4'hC    : value = widen(counts[(5*p + 4)*W +: W]);
                    default : value = 32'd0;
                endcase

            always @(posedge core_clk)
                if (word_stage)
                    link_word[32*p +: 32] <= value;
        end
    endgenerate

    function [31:0] widen;
        input [W-1:0] count;
        begin
            widen = 32'd0;
            widen[W-1:0] = count;
        end
    endfunction

    function [15:0] half;
        input [W-1:0] count;
        begin
            half = widen(count);
        end
    endfunction

    // stage two: one word per block
    reg [31:0] port_block;
    reg [31:0] link_block;
    reg [31:0] scrub_block;

    always @(posedge core_clk)
        if (block_stage) begin
            if (engine_hit)
                port_block <= widen(engine_word[W*read_port +: W]);
            else if (path_hit)
                port_block <= widen(path_word[W*read_port +: W]);
            else if (mac_hit)
                port_block <= widen(mac_word[W*read_port +: W]);
            else
                port_block <= config_word[32*read_port +: 32];
            link_block  <= (read_address[7] == 1'b0) ? link_word[32*read_link +: 32] : 32'd0;
            scrub_block <= scrub_rdata;
        end

    // stage three: the answer
    always @(posedge core_clk or posedge core_rst)
        if (core_rst) begin
            word_stage       <= 1'b0;
            block_stage      <= 1'b0;
            final_stage      <= 1'b0;
            respond          <= 1'b0;
            read_address     <= 16'd0;
            read_data        <= 32'd0;
            scrub_clear      <= 1'b0;
            scrub_clear_mask <= 32'd0;
        end else begin
            word_stage  <= issue_voted;
            block_stage <= word_stage;
            final_stage <= block_stage;
            respond     <= final_stage;
            scrub_clear <= 1'b0;
            if (issue_voted) begin
                read_address <= {request[47:34], 2'b00};
                if (request[48] && {request[47:34], 2'b00} == REG_SCRUB_MISSED) begin
                    scrub_clear      <= 1'b1;
                    scrub_clear_mask <= request[31:0];
                end
            end
            if (final_stage)
                case (read_address[15:8])
                    8'h01   : read_data <= scrub_block;
                    8'h02   : read_data <= link_block;
                    default : read_data <= (read_address[15:12] == 4'h1) ? port_block : 32'd0;
                endcase
        end

    sync_bus #(.WIDTH(32)) response (
        .src_clk   (core_clk),
        .src_rst   (core_rst),
        .src_valid (respond),
        .src_data  (read_data),
        .src_ready (),
        .dst_clk   (reg_clk),
        .dst_rst   (reg_rst),
        .dst_valid (resp_valid),
        .dst_data  (resp_rdata)
    );

endmodule
