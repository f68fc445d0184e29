// ============================================================================
// core_registers.v  Triplicated core configuration and event counters
// ============================================================================

module core_registers #(
    parameter PORTS         = 4,
    parameter LINKS         = 8,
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
    output wire [31:0]                 scrub_clear_mask
);

    `include "register_map.vh"

    localparam PORT_BITS   = 315;
    localparam LINK_BASE   = PORTS * PORT_BITS;
    localparam STATE_BITS  = LINK_BASE + 7 * LINKS + 2;
    localparam SELECTS     = PORTS + 14 + LINKS;

    // counter words
    localparam POINTER_WORD  = LINKS;
    localparam PORT_WORD     = LINKS + LINKS / 2;
    localparam PORT_WORDS    = 17;
    localparam WORDS         = PORT_WORD + PORT_WORDS * PORTS;
    localparam OWN_ECC_WORD  = WORDS - 1;
    localparam OWN_PASS_WORD = WORDS - 1 - PORT_WORDS;
    localparam WORD_BITS     = 7;
    localparam READ_CYCLES   = 12;

    // The request stage and the command status are cleared by each copy's
    // own reset, so the reset does not reach them through the voter and the
    // completed-command incrementer.
    function [STATE_BITS-1:0] kept_map;
        input integer unused;
        integer port;
        begin
            kept_map = {STATE_BITS{1'b0}};
            for (port = 0; port < PORTS; port = port + 1)
                kept_map[port*PORT_BITS + 304 +: 11] = {11{1'b1}};
            kept_map[STATE_BITS-2 +: 2] = 2'b11;
        end
    endfunction

    localparam [STATE_BITS-1:0] RESET_KEPT = kept_map(0);

    function [2*WORDS-1:0] carry_map;
        input integer first;
        integer word;
        begin
            carry_map = {2*WORDS{1'b0}};
            for (word = first; word < WORDS; word = word + 1)
                carry_map[2*word +: 2] = 2'b11;
            carry_map[2*OWN_ECC_WORD + 1]  = 1'b0;
            carry_map[2*OWN_PASS_WORD + 1] = 1'b0;
        end
    endfunction

    // upset counts of this RAM, read as scrubber group 23
    localparam [15:0] REG_SCRUB_OWN = 16'h01B8;

    wire core_rst;

    vote3 reset_voter (
        .a (core_rst_tmr[0]),
        .b (core_rst_tmr[1]),
        .c (core_rst_tmr[2]),
        .y (core_rst)
    );

    // ========================================================================
    // Register crossing and configuration copies
    // ========================================================================
    wire [2:0]              src_ready;
    wire [2:0]              request_valid;
    wire [3*49-1:0]         request_data;
    wire [2:0]              seen;
    wire [3*STATE_BITS-1:0] state;
    wire [3*SELECTS-1:0]    select;
    wire [3*PORTS-1:0]      copy_cmd_valid;
    wire [STATE_BITS-1:0]   next;
    wire [PORTS-1:0]        command;
    wire                    prepare;
    wire                    issue;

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
                .STATE_BITS (STATE_BITS),
                .SELECTS    (SELECTS),
                .RESET_KEPT (RESET_KEPT)
            ) registers (
                .core_clk      (core_clk),
                .core_rst      (core_rst_tmr[c]),
                .request_valid (request_valid[c]),
                .request       (request_data[49*c +: 49]),
                .prepare       (prepare),
                .issue         (issue),
                .seen          (seen[c]),
                .select        (select[c*SELECTS +: SELECTS]),
                .next          (next),
                .command       (command),
                .state         (state[c*STATE_BITS +: STATE_BITS]),
                .cmd_valid     (copy_cmd_valid[c*PORTS +: PORTS])
            );

            for (p = 0; p < PORTS; p = p + 1) begin : port
                wire [STATE_BITS-1:0] own = state[c*STATE_BITS +: STATE_BITS];
                localparam B = p * PORT_BITS;

                assign cmd_valid_tmr[3*p + c] = copy_cmd_valid[c*PORTS + p];
                assign cmd_data_tmr[(3*p + c)*CMD_BITS +: CMD_BITS] = {
                    request_data[49*c +: 2],    // op, from the command write
                    own[B + 242],               // ordered
                    own[B + 234 +: 8],          // connection
                    own[B + 243 +: 16],         // incarnation
                    own[B + 259 +: 13],         // quota
                    own[B + 272 +: 16],         // request window
                    own[B + 288 +: 16]          // data window
                };
                assign cfg_tmr[(3*p + c)*CFG_BITS +: CFG_BITS] = {
                    own[B + 192 +: 6],          // retransmit time-out in sweeps
                    own[B + 202 +: 16],         // probe interval
                    own[B + 198 +: 4]           // max retry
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

    // ========================================================================
    // Shared voters and next state
    // ========================================================================
    // One voter per bit feeds the next state of all three copies. The
    // per-copy voter of the engine would triple this logic, and an upset in
    // any one copy's flip-flops is still outvoted and repaired in one cycle.
    // Each copy decodes the write address from its own end of the crossing
    // into select registers, which are voted here. An upset select or an
    // upset crossing register therefore writes nothing.
    wire [STATE_BITS-1:0] voted;
    wire [SELECTS-1:0]    written;
    wire [48:0]           request;
    wire                  request_seen;
    wire [PORTS-1:0]      cmd_done;
    wire [2*PORTS-1:0]    cmd_result;

    // reset values
    localparam F_RETX    = 192;
    localparam F_FLUSH   = 218;

    wire [STATE_BITS-1:0] reset_state;
    wire [STATE_BITS-1:0] majority;

    generate
        for (p = 0; p < PORTS; p = p + 1) begin : port_reset
            assign reset_state[p*PORT_BITS +: PORT_BITS] = {
                {(PORT_BITS - F_FLUSH - 16){1'b0}},
                DEFAULT_FLUSH,
                DEFAULT_PROBE,
                DEFAULT_MAX_RETRY,
                DEFAULT_RETX_SWEEPS,
                {F_RETX{1'b0}}
            };
        end
    endgenerate

    assign reset_state[LINK_BASE +: STATE_BITS - LINK_BASE] = {(STATE_BITS - LINK_BASE){1'b0}};

    // The voted reset takes the spare input of the voter LUTs in place of an
    // asynchronous reset on 3 x 1,272 state flip-flops. That state therefore
    // resets only with core_clk running, which the two-flop release of the
    // reset synchronizers guarantees for at least two edges.
    vote3 #(.WIDTH(STATE_BITS)) state_voter (
        .a (state[0 +: STATE_BITS]),
        .b (state[STATE_BITS +: STATE_BITS]),
        .c (state[2*STATE_BITS +: STATE_BITS]),
        .y (majority)
    );

    assign voted = (majority & ~({STATE_BITS{core_rst}} & ~RESET_KEPT))
                   | ({STATE_BITS{core_rst}} & reset_state & ~RESET_KEPT);

    vote3 #(.WIDTH(SELECTS)) select_voter (
        .a (select[0 +: SELECTS]),
        .b (select[SELECTS +: SELECTS]),
        .c (select[2*SELECTS +: SELECTS]),
        .y (written)
    );

    vote3 #(.WIDTH(50)) request_voter (
        .a ({seen[0] | request_valid[0], request_data[0 +: 49]}),
        .b ({seen[1] | request_valid[1], request_data[49 +: 49]}),
        .c ({seen[2] | request_valid[2], request_data[98 +: 49]}),
        .y ({request_seen, request})
    );

    generate
        for (p = 0; p < PORTS; p = p + 1) begin : done_vote
            vote3 #(.WIDTH(3)) voter (
                .a ({cmd_done_tmr[3*p],     cmd_result_tmr[6*p +: 2]}),
                .b ({cmd_done_tmr[3*p + 1], cmd_result_tmr[6*p + 2 +: 2]}),
                .c ({cmd_done_tmr[3*p + 2], cmd_result_tmr[6*p + 4 +: 2]}),
                .y ({cmd_done[p], cmd_result[2*p +: 2]})
            );
        end
    endgenerate

    config_next #(
        .PORTS      (PORTS),
        .LINKS      (LINKS),
        .STATE_BITS (STATE_BITS),
        .SELECTS    (SELECTS)
    ) update (
        .voted        (voted),
        .request      (request),
        .request_seen (request_seen),
        .written      (written),
        .cmd_done     (cmd_done),
        .cmd_result   (cmd_result),
        .prepare      (prepare),
        .issue        (issue),
        .next         (next),
        .command      (command)
    );

    // ========================================================================
    // Voted outputs
    // ========================================================================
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
    // Word n holds the four 16-bit counters of link n in register order, and
    // the pointer errors of links 2m and 2m + 1 are the two 32-bit counters of
    // word POINTER_WORD + m. Port p has 17 words of two 32-bit counters from
    // PORT_WORD + 17 p: eight engine, four datapath, four MAC and one for
    // connection resets. The upsets of the counter RAM itself are counted in
    // the spare upper half of the last word of ports 2 and 3.
    wire [4*WORDS-1:0]   lanes;
    wire                 own_corrected;
    wire                 own_uncorrectable;
    wire                 own_pass;
    wire [2*PORTS-1:0]   own_lanes = {own_uncorrectable, own_corrected, 1'b0, own_pass,
                                      {2*(PORTS-2){1'b0}}};
    genvar k;

    generate
        for (p = 0; p < LINKS; p = p + 1) begin : link_lanes
            assign lanes[4*p +: 4] = link_events[5*p +: 4];
        end

        for (p = 0; p < LINKS / 2; p = p + 1) begin : pointer_lanes
            assign lanes[4*(POINTER_WORD + p) +: 4] = {1'b0, link_events[5*(2*p + 1) + 4],
                                                       1'b0, link_events[5*(2*p) + 4]};
        end

        for (p = 0; p < PORTS; p = p + 1) begin : port_lanes
            localparam W = PORT_WORD + PORT_WORDS * p;
            wire [31:0] source = {mac_events[8*p +: 8], datapath_events[8*p +: 8],
                                  engine_events[16*p +: 16]};

            for (k = 0; k < PORT_WORDS - 1; k = k + 1) begin : word
                assign lanes[4*(W + k) +: 4] = {1'b0, source[2*k + 1], 1'b0, source[2*k]};
            end

            assign lanes[4*(W + PORT_WORDS - 1) +: 4] = {own_lanes[2*p +: 2], 1'b0, conn_reset_events[p]};
        end
    endgenerate

    reg                  counter_read;
    reg  [WORD_BITS-1:0] counter_word;
    reg                  counter_half;
    wire                 counter_done;
    wire [63:0]          counter_pair;

    counter_ram #(
        .WORDS     (WORDS),
        .WORD_BITS (WORD_BITS),
        .CARRY     (carry_map(POINTER_WORD))
    ) counters (
        .clk              (core_clk),
        .rst              (core_rst),
        .events           (lanes),
        .read_request     (counter_read),
        .read_word        (counter_word),
        .read_done        (counter_done),
        .read_data        (counter_pair),
        .ev_corrected     (own_corrected),
        .ev_uncorrectable (own_uncorrectable),
        .ev_pass          (own_pass)
    );

    // ========================================================================
    // Read pipeline
    // ========================================================================
    // The configuration is sampled in the cycle before the request is issued,
    // the counter RAM answers within eight cycles and the scrubber within
    // ten, so the answer is sent a fixed READ_CYCLES after the request. That
    // is still well inside the SPI dummy byte.
    reg        word_stage;
    reg        final_stage;
    reg        respond;
    reg [3:0]  read_timer;
    reg [31:0] read_data;

    // The request stays in the crossing until the answer has been sent. Its
    // address is registered once more for timing, one cycle after two copies
    // hold it and one cycle before the configuration is sampled.
    reg  [15:0] read_address;

    assign scrub_address    = read_address[7:0];
    assign scrub_clear_mask = request[31:0];

    wire [1:0] read_port   = read_address[11:10];
    wire [9:0] read_offset = read_address[9:0];
    wire [2:0] read_link   = read_address[6:4];

    // counter word of the address
    reg  [WORD_BITS-1:0] port_word;
    reg                  port_counter;
    reg  [WORD_BITS-1:0] port_start;
    reg  [WORD_BITS-1:0] link_word;
    reg                  link_half;

    always @(*) begin
        case (read_port)
            2'd0    : port_start = PORT_WORD;
            2'd1    : port_start = PORT_WORD + PORT_WORDS;
            2'd2    : port_start = PORT_WORD + 2 * PORT_WORDS;
            default : port_start = PORT_WORD + 3 * PORT_WORDS;
        endcase
        port_counter = 1'b1;
        if (read_offset[9:6] == REG_ENGINE_COUNT[9:6])
            port_word = port_start + read_offset[5:3];
        else if (read_offset[9:5] == REG_DATAPATH_COUNT[9:5])
            port_word = port_start + 7'd8 + read_offset[4:3];
        else if (read_offset[9:5] == REG_MAC_COUNT[9:5])
            port_word = port_start + 7'd12 + read_offset[4:3];
        else begin
            port_counter = (read_offset == REG_CONN_RESETS[9:0]);
            port_word    = port_start + 7'd16;
        end
        if (read_address[3:2] == 2'd3) begin
            link_word = POINTER_WORD + read_link[2:1];
            link_half = read_link[0];
        end else begin
            link_word = read_link;
            link_half = read_address[3];
        end
    end

    wire port_block  = (read_address[15:12] == 4'h1);
    wire link_block  = (read_address[15:8] == 8'h02) && !read_address[7];
    wire own_block   = (read_address[15:3] == REG_SCRUB_OWN[15:3]);
    wire scrub_block = (read_address[15:8] == 8'h01) && !own_block;
    wire counter_hit = (port_block && port_counter)
                       || (link_block && read_address[3:2] != 2'd0)
                       || own_block;

    // configuration words
    // The register and port of the address are decoded into one-hot
    // registers in the cycle that the address waits before the configuration
    // is sampled. Every port's word and the link word are registered before
    // the block select, so the far nets from the copies end at a register.
    reg  [14:0]         read_field;
    reg  [PORTS-1:0]    read_hit;
    wire [32*PORTS-1:0] port_value;
    reg  [32*PORTS-1:0] port_sample;
    reg  [31:0]         link_sample;
    reg  [31:0]         config_value;
    integer             port_index;

    always @(posedge core_clk) begin
        read_field <= {
            read_offset == REG_CONN_COMMAND[9:0],
            read_offset == REG_CONN_WINDOWS[9:0],
            read_offset == REG_CONN_QUOTA[9:0],
            read_offset == REG_CONN_TARGET[9:0],
            read_offset == REG_PORT_STATUS[9:0],
            read_offset == REG_FLUSH_CYCLES[9:0],
            read_offset == REG_PROBE_INTERVAL[9:0],
            read_offset == REG_RETRANSMIT[9:0],
            read_offset == REG_UDP_PORTS[9:0],
            read_offset == REG_REMOTE_IP[9:0],
            read_offset == REG_LOCAL_IP[9:0],
            read_offset == REG_REMOTE_MAC_LOW[9:0],
            read_offset == REG_REMOTE_MAC_HIGH[9:0],
            read_offset == REG_LOCAL_MAC_LOW[9:0],
            read_offset == REG_LOCAL_MAC_HIGH[9:0]
        };
    end

    generate
        for (p = 0; p < PORTS; p = p + 1) begin : port_read
            localparam B = p * PORT_BITS;

            wire [31:0] field [0:14];

            assign field[0]  = {16'd0, voted[B + 32 +: 16]};
            assign field[1]  = voted[B + 0 +: 32];
            assign field[2]  = {16'd0, voted[B + 80 +: 16]};
            assign field[3]  = voted[B + 48 +: 32];
            assign field[4]  = voted[B + 96 +: 32];
            assign field[5]  = voted[B + 128 +: 32];
            assign field[6]  = {voted[B + 176 +: 16], voted[B + 160 +: 16]};
            assign field[7]  = {12'd0, voted[B + 198 +: 4], 10'd0, voted[B + 192 +: 6]};
            assign field[8]  = {16'd0, voted[B + 202 +: 16]};
            assign field[9]  = {16'd0, voted[B + 218 +: 16]};
            assign field[10] = {31'd0, port_down[p]};
            assign field[11] = {voted[B + 243 +: 16], 7'd0, voted[B + 242], voted[B + 234 +: 8]};
            assign field[12] = {19'd0, voted[B + 259 +: 13]};
            assign field[13] = {voted[B + 288 +: 16], voted[B + 272 +: 16]};
            assign field[14] = {16'd0, voted[B + 307 +: 8], 3'd0, voted[B + 304], 2'd0, voted[B + 305 +: 2]};

            // Each kept pair of selected fields fills one LUT4. Without the
            // keep, ABC maps the word as a deeper tree of about 160 more LUTs
            // over the four ports.
            (* keep *) wire [31:0] pair_0 = ({32{read_field[1]}} & field[1])   | ({32{read_field[3]}} & field[3]);
            (* keep *) wire [31:0] pair_1 = ({32{read_field[4]}} & field[4])   | ({32{read_field[5]}} & field[5]);
            (* keep *) wire [31:0] pair_2 = ({32{read_field[6]}} & field[6])   | ({32{read_field[13]}} & field[13]);
            (* keep *) wire [31:0] pair_3 = ({32{read_field[11]}} & field[11]) | ({32{read_field[7]}} & field[7]);
            (* keep *) wire [31:0] pair_4 = ({32{read_field[0]}} & field[0])   | ({32{read_field[2]}} & field[2]);
            (* keep *) wire [31:0] pair_5 = ({32{read_field[8]}} & field[8])   | ({32{read_field[9]}} & field[9]);
            (* keep *) wire [31:0] pair_6 = ({32{read_field[12]}} & field[12]) | ({32{read_field[14]}} & field[14]);

            assign port_value[32*p +: 32] = pair_0 | pair_1 | pair_2 | pair_3 | pair_4 | pair_5 | pair_6
                                            | ({32{read_field[10]}} & field[10]);

            always @(posedge core_clk) begin
                read_hit[p] <= port_block && read_port == p;

                if (read_hit[p])
                    port_sample[32*p +: 32] <= port_value[32*p +: 32];
                else
                    port_sample[32*p +: 32] <= 32'd0;
            end
        end
    endgenerate

    // The delay is selected by a compare per link, because the part-select
    // at 7 x read_link became a MULT18X18D in the full design, 3.07 ns on
    // the way to link_sample.
    reg [6:0] link_delay;
    integer   link_index;

    always @(*) begin
        link_delay = 7'd0;
        for (link_index = 0; link_index < LINKS; link_index = link_index + 1)
            if (read_link == link_index)
                link_delay = voted[LINK_BASE + 7*link_index +: 7];
    end

    always @(posedge core_clk)
        if (link_block && read_address[3:2] == 2'd0)
            link_sample <= {15'd0, link_aligned[read_link], 9'd0, link_delay};
        else
            link_sample <= 32'd0;

    always @(*) begin
        config_value = link_sample;
        for (port_index = 0; port_index < PORTS; port_index = port_index + 1)
            config_value = config_value | port_sample[32*port_index +: 32];
    end

    // answer
    always @(posedge core_clk or posedge core_rst)
        if (core_rst) begin
            word_stage     <= 1'b0;
            final_stage    <= 1'b0;
            respond        <= 1'b0;
            read_timer     <= 4'd0;
            counter_read   <= 1'b0;
            counter_word   <= {WORD_BITS{1'b0}};
            counter_half   <= 1'b0;
            read_data      <= 32'd0;
            read_address   <= 16'd0;
            scrub_clear    <= 1'b0;
        end else begin
            word_stage   <= issue;
            counter_read <= word_stage && counter_hit;
            final_stage  <= (read_timer == 4'd2);
            respond      <= final_stage;
            read_address <= {request[47:34], 2'b00};
            scrub_clear  <= issue && request[48] && read_address == REG_SCRUB_MISSED;

            if (issue)
                read_timer <= READ_CYCLES;
            else if (read_timer != 4'd0)
                read_timer <= read_timer - 4'd1;

            if (issue)
                read_data <= config_value;

            if (word_stage) begin
                counter_word <= own_block  ? (read_address[2] ? OWN_PASS_WORD : OWN_ECC_WORD) :
                                port_block ? port_word : link_word;
                counter_half <= own_block || (port_block ? read_address[2] : link_half);
            end

            if (counter_done)
                read_data <= counter_half ? counter_pair[63:32] : counter_pair[31:0];

            if (final_stage && scrub_block)
                read_data <= scrub_rdata;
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
