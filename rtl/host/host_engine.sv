// Request execution: session, sequence and reset-count rules, replay, register bus, host registers, block reads.
module host_engine #(
  parameter logic [47:0] MAC_DEFAULT = 48'h02474D500001,
  parameter logic [31:0] IP_DEFAULT = 32'hA9FE4D50,
  parameter logic [15:0] PORT_DEFAULT = 16'd18256,
  parameter int          BLOCK_TIMEOUT_LOG2 = 18
) (
  input  logic        clk,                      // eth_tx_clk
  input  logic        rst,

  // Request from the parser
  input  logic        request_valid,
  input  logic [47:0] request_mac,
  input  logic [31:0] request_ip,
  input  logic [15:0] request_port,
  input  logic        request_length_ok,
  input  logic [7:0]  request_version,
  input  logic [7:0]  request_op,
  input  logic [15:0] request_count,
  input  logic [31:0] request_sequence,
  input  logic [31:0] request_address,
  input  logic [31:0] request_data,
  input  logic [31:0] request_session,
  output logic        request_done,

  // Register bus master
  output logic        bus_req,
  output logic        bus_we,
  output logic [11:0] bus_addr,
  output logic [31:0] bus_wdata,
  input  logic        bus_ack,
  input  logic [31:0] bus_rdata,
  input  logic        bus_err,

  // Block read port (SRAM controller)
  input  logic        block_ready,
  output logic        block_req,
  output logic [1:0]  block_kind,               // 0 history, 1 sums, 2 record, 3 snapshot
  output logic [1:0]  block_set,
  output logic [19:0] block_addr,               // first SRAM word
  output logic [9:0]  block_count,              // words
  input  logic        block_word_valid,
  input  logic [35:0] block_word,
  input  logic        block_done,
  input  logic [1:0]  block_status,             // 0 ok, 1 not locked, 2 not held, 3 reset

  // Readout buffer write
  output logic        buffer_write,
  output logic [8:0]  buffer_address,
  output logic [35:0] buffer_data,

  // Response to the transmitter
  output logic        response_valid,
  input  logic        response_sent,
  output logic [15:0] device_count,
  output logic [7:0]  response_status,
  output logic        response_replayed,
  output logic [31:0] response_value,
  output logic [8:0]  response_items,
  output logic        response_sums,            // 7-byte items, else 5-byte items

  // Host registers
  output logic [47:0] own_mac,
  output logic [31:0] own_ip,
  output logic [15:0] own_port,
  output logic [1:0]  event_enable,
  output logic [47:0] event_mac,
  output logic [31:0] event_ip,
  output logic [15:0] event_port,
  input  logic [31:0] event_sequence,
  output logic        session_open
);

  // OPERATIONS AND STATUS CODES
  localparam logic [7:0] OP_QUERY = 8'd0;
  localparam logic [7:0] OP_WRITE = 8'd2;
  localparam logic [7:0] OP_BLOCK_READ = 8'd3;
  localparam logic [7:0] OP_OPEN = 8'd4;
  localparam logic [7:0] PROTOCOL_VERSION = 8'd2;

  localparam logic [7:0] STATUS_OK = 8'd0;
  localparam logic [7:0] STATUS_BUS_ERROR = 8'd1;
  localparam logic [7:0] STATUS_STALE = 8'd2;
  localparam logic [7:0] STATUS_SEQUENCE = 8'd3;
  localparam logic [7:0] STATUS_MALFORMED = 8'd4;
  localparam logic [7:0] STATUS_RANGE = 8'd5;
  localparam logic [7:0] STATUS_NOT_LOCKED = 8'd6;
  localparam logic [7:0] STATUS_NOT_HELD = 8'd7;
  localparam logic [7:0] STATUS_RESET = 8'd8;
  localparam logic [7:0] STATUS_NO_SESSION = 8'd9;

  localparam logic [11:0] ADDR_STATUS = 12'h008;

  // SRAM layout in words
  localparam logic [19:0] SUMS_BASE = 20'd614400;
  localparam logic [19:0] SET_WORDS = 20'd28672;
  localparam logic [19:0] RECORD_BASE = 20'd700416;
  localparam int SUM_ITEMS = 14336;
  localparam int SNAPSHOT_ITEMS = 614400;

  typedef enum logic [3:0] {
    COUNT_READ, COUNT_WAIT, IDLE, DECODE, DECIDE, BUS_WAIT, BLOCK_START, BLOCK_WAIT, RESPOND
  } state_t;
  state_t state;

  // HOST REGISTERS
  // An address write is held back until the response to it has left, so that
  // response uses the old address. The parser still holds the written value
  // in request_data at that point, so only the register select is kept.
  logic        address_write;
  logic [1:0]  address_select;                  // 0 MAC high, 1 MAC low, 2 IP, 3 port
  logic [15:0] refused_count;
  logic [15:0] replayed_count;

  // REPLAY STATE
  logic        stored_valid;
  logic [31:0] session;                         // 0 while no session is open
  logic [31:0] last_sequence;
  logic [2:0]  stored_op;
  logic [31:0] stored_address;
  logic [31:0] stored_data;
  logic [47:0] stored_mac;
  logic [31:0] stored_ip;
  logic [15:0] stored_port;
  logic [7:0]  stored_status;
  logic [31:0] stored_value;
  logic [8:0]  stored_items;
  logic        stored_sums;

  // REQUEST DECODE
  // Registered every cycle from fields that hold still while a request waits.
  logic        decode_malformed;
  logic        decode_query;
  logic        decode_open;
  logic        decode_no_session;
  logic        decode_new_session;
  logic        decode_stale;
  logic        decode_block;
  logic        decode_next;
  logic        decode_replay;
  logic        decode_bus_legal;
  logic        decode_local;
  logic        decode_range_ok;
  logic [1:0]  decode_kind;
  logic [19:0] decode_word;
  logic [9:0]  decode_words;
  logic [7:0]  region;
  logic [3:0]  select;
  logic [19:0] first;
  logic [19:0] set_offset;
  logic [20:0] end_item;

  assign region = request_address[31:24];
  assign select = request_address[23:20];
  assign first = request_address[19:0];
  assign set_offset = select == 4'd1 ? SET_WORDS : select == 4'd2 ? SET_WORDS << 1 : '0;

  // End item, registered ahead of the first stage
  always_ff @(posedge clk)
    end_item <= {1'b0, first} + {12'd0, request_data[8:0]};   // only checked with a count below 512

  // First stage: field compares, adders and range checks
  logic [31:0] last_plus_one;
  logic        same_sequence, next_sequence, same_op, same_address, same_data, same_mac, same_ip_port;
  logic        same_session, session_zero, data_zero, data_session;
  logic        region_sums, region_record, region_history, region_snapshot;
  logic        select_set, select_band, select_zero;
  logic        count_sums, count_record, count_snapshot;
  logic        end_sums, end_record, end_history, end_snapshot;
  logic [19:0] sums_word;
  logic [19:0] record_word;

  always_ff @(posedge clk) begin
    last_plus_one <= last_sequence + 1'b1;
    same_sequence <= request_sequence == last_sequence;
    next_sequence <= request_sequence == last_plus_one;
    same_op <= request_op[2:0] == stored_op;
    same_address <= request_address == stored_address;
    same_data <= request_data == stored_data;
    same_mac <= request_mac == stored_mac;
    same_ip_port <= request_ip == stored_ip && request_port == stored_port;
    same_session <= request_session == session;
    session_zero <= session == '0;
    data_zero <= request_data == '0;
    data_session <= request_data == session;

    region_sums <= region == 8'd1;
    region_record <= region == 8'd2;
    region_history <= region == 8'd3;
    region_snapshot <= region == 8'd4;
    select_set <= select <= 4'd2;
    select_band <= select <= 4'd1;
    select_zero <= select == 4'd0;
    count_sums <= request_data[31:8] == '0 && request_data[7:0] != '0 && request_data[7:0] <= 8'd206;
    count_record <= request_data[31:5] == '0 && request_data[4:0] != '0 && request_data[4:0] <= 5'd16;
    count_snapshot <= request_data[31:9] == '0 && request_data[8:0] != '0 && request_data[8:0] <= 9'd289;
    end_sums <= end_item <= 21'(SUM_ITEMS);
    end_record <= end_item <= 21'd16;
    end_history <= end_item <= 21'd1024;
    end_snapshot <= end_item <= 21'(SNAPSHOT_ITEMS);
    sums_word <= SUMS_BASE + set_offset + {first[18:0], 1'b0};
    record_word <= RECORD_BASE + {14'd0, select[1:0], first[3:0]};
  end

  // Second stage: request class
  always_ff @(posedge clk) begin
    decode_malformed <= !request_length_ok || request_version != PROTOCOL_VERSION || request_op > OP_OPEN
                        || (request_op == OP_OPEN && data_zero);
    decode_query <= request_op == OP_QUERY;
    decode_open <= request_op == OP_OPEN;
    decode_no_session <= session_zero || !same_session;
    decode_new_session <= !data_session;
    decode_stale <= request_count != device_count;
    decode_block <= request_op == OP_BLOCK_READ;
    decode_next <= next_sequence;
    decode_replay <= stored_valid && same_sequence && same_op && same_address && same_data && same_mac
                     && same_ip_port;
    decode_bus_legal <= request_address[31:12] == '0 && request_address[1:0] == 2'd0;
    decode_local <= request_address[11:8] == 4'h3;

    decode_range_ok <= (region_sums && select_set && count_sums && end_sums)
                       || (region_record && select_set && count_record && end_record)
                       || (region_history && select_band && count_snapshot && end_history)
                       || (region_snapshot && select_zero && count_snapshot && end_snapshot);
    decode_kind <= region_sums ? 2'd1 : region_record ? 2'd2 : region_history ? 2'd0 : 2'd3;
    decode_word <= region_sums ? sums_word : region_record ? record_word : first;
    decode_words <= region_sums ? {request_data[8:0], 1'b0} : request_data[9:0];
  end

  // The parser holds the request fields until request_done, so the block read
  // fields and the write data are taken from them without another copy.
  assign block_kind = decode_kind;
  assign block_set = select[1:0];
  assign block_addr = decode_word;
  assign block_count = decode_words;
  assign bus_wdata = request_data;

  // Block words go straight into the readout buffer
  assign buffer_write = state == BLOCK_WAIT && block_word_valid && buffer_address != 9'd511;
  assign buffer_data = block_word;

  // LOCAL REGISTER ACCESS
  logic [31:0] local_value;
  logic        local_error;

  always_comb begin
    local_value = '0;
    local_error = 1'b0;
    case (request_address[7:0])
      8'h00: local_value = {16'd0, own_mac[47:32]};
      8'h04: local_value = own_mac[31:0];
      8'h08: local_value = own_ip;
      8'h0C: local_value = {16'd0, own_port};
      8'h10: local_value = {30'd0, event_enable};
      8'h14: begin local_value = event_ip; local_error = request_op == OP_WRITE; end
      8'h18: begin local_value = {16'd0, event_port}; local_error = request_op == OP_WRITE; end
      8'h1C: begin local_value = event_sequence; local_error = request_op == OP_WRITE; end
      8'h20: begin local_value = {replayed_count, refused_count}; local_error = request_op == OP_WRITE; end
      default: local_error = 1'b1;
    endcase
    if (request_address[11:8] != 4'h3) local_error = 1'b1;
  end

  // ACTION
  // Third decode stage: one flag per outcome, so the decision below only
  // reads flops. The request fields are final at least five cycles before
  // the parser raises request_valid, and DECODE waits three more, so the
  // end item, the three stages and the decided value have all settled.
  logic        action_malformed, action_query, action_no_session, action_stale, action_execute, action_replay;
  logic        execute_open, execute_range, execute_block, execute_error, execute_local, execute_bus;
  logic        local_write;
  logic [31:0] local_read;

  // Check order: malformed, query, session (not for OPEN), count, then the
  // sequence rules. An OPEN executes on a new session number whatever its
  // sequence number, and a replay never meets an execution.
  logic decode_no_session_applies;
  logic decode_checked;
  logic decode_executes;

  assign decode_no_session_applies = !decode_open && decode_no_session;
  assign decode_checked = !decode_malformed && !decode_query && !decode_no_session_applies && !decode_stale;
  assign decode_executes = decode_open ? decode_new_session : decode_next;

  always_ff @(posedge clk) begin
    action_malformed <= decode_malformed;
    action_query <= !decode_malformed && decode_query;
    action_no_session <= !decode_malformed && !decode_query && decode_no_session_applies;
    action_stale <= !decode_malformed && !decode_query && !decode_no_session_applies && decode_stale;
    action_execute <= decode_checked && decode_executes;
    action_replay <= decode_checked && !decode_executes && decode_replay;

    execute_open <= decode_open;
    execute_range <= decode_block && !decode_range_ok;
    execute_block <= decode_block && decode_range_ok;
    execute_error <= !decode_block && !decode_open && (!decode_bus_legal || (decode_local && local_error));
    execute_local <= !decode_block && !decode_open && decode_bus_legal && decode_local && !local_error;
    execute_bus <= !decode_block && !decode_open && decode_bus_legal && !decode_local;
    local_write <= request_op == OP_WRITE;
    local_read <= local_value;
  end

  assign session_open = !session_zero;

  // Value of a response decided in DECIDE, one stage after the flags
  logic [31:0] decide_value;

  always_ff @(posedge clk) begin
    if (action_query) decide_value <= last_sequence;
    else if (action_replay) decide_value <= stored_value;
    else if (execute_open) decide_value <= request_data;   // every response to an OPEN carries its number
    else if (action_execute && execute_local && !local_write) decide_value <= local_read;
    else decide_value <= '0;
  end

  // EXECUTION
  logic [BLOCK_TIMEOUT_LOG2-1:0] block_timer;
  logic        block_timeout;

  always_ff @(posedge clk) block_timeout <= &block_timer;

  // The stored copy is taken from the response registers on entry to RESPOND.
  logic store;
  logic [1:0] decode_wait;                      // cycles for the three decode stages

  task automatic finish_executed(input logic [7:0] status, input logic [31:0] value);
    response_status <= status;
    response_value <= value;
    store <= 1'b1;
    state <= RESPOND;
  endtask

  always_ff @(posedge clk) begin
    bus_req <= 1'b0;
    block_req <= 1'b0;
    request_done <= 1'b0;

    if (rst) begin
      state <= COUNT_READ;
      store <= 1'b0;
      response_valid <= 1'b0;
      stored_valid <= 1'b0;
      session <= '0;
      last_sequence <= '0;
      address_write <= 1'b0;
      own_mac <= MAC_DEFAULT;
      own_ip <= IP_DEFAULT;
      own_port <= PORT_DEFAULT;
      event_enable <= '0;
      event_mac <= '0;
      event_ip <= '0;
      event_port <= '0;
      refused_count <= '0;
      replayed_count <= '0;
    end else begin
      case (state)
        // The host reset count changes only when this domain leaves reset, so
        // one read of STATUS after every reset keeps an exact copy.
        COUNT_READ: begin
          bus_req <= 1'b1;
          bus_we <= 1'b0;
          bus_addr <= ADDR_STATUS;
          state <= COUNT_WAIT;
        end

        COUNT_WAIT: if (bus_ack) begin
          if (bus_err) state <= COUNT_READ;
          else begin
            device_count <= bus_rdata[31:16];
            state <= IDLE;
          end
        end

        IDLE: begin
          response_replayed <= 1'b0;
          decode_wait <= '0;
          if (request_valid && !request_done) state <= DECODE;
        end

        DECODE: begin
          decode_wait <= decode_wait + 1'b1;
          if (decode_wait == 2'd2) state <= DECIDE;
        end

        DECIDE: begin
          state <= RESPOND;
          response_value <= decide_value;
          response_items <= '0;
          if (action_malformed || action_stale || !(action_query || action_execute || action_replay)) begin
            if (refused_count != '1) refused_count <= refused_count + 1'b1;
          end

          if (action_malformed) response_status <= STATUS_MALFORMED;
          else if (action_no_session) response_status <= STATUS_NO_SESSION;
          else if (action_stale) response_status <= STATUS_STALE;
          else if (!(action_query || action_execute || action_replay)) response_status <= STATUS_SEQUENCE;

          if (action_query) begin
            response_status <= STATUS_OK;
          end

          if (action_replay) begin
            response_status <= stored_status;
            response_replayed <= 1'b1;
            response_items <= stored_items;
            response_sums <= stored_sums;
            if (replayed_count != '1) replayed_count <= replayed_count + 1'b1;
          end

          if (action_execute) begin
            last_sequence <= request_sequence;
            stored_valid <= 1'b0;
            stored_op <= request_op[2:0];
            stored_address <= request_address;
            stored_data <= request_data;
            stored_mac <= request_mac;
            stored_ip <= request_ip;
            stored_port <= request_port;
            stored_items <= '0;
            stored_sums <= 1'b0;
            block_timer <= '0;
            buffer_address <= '0;
            bus_we <= request_op == OP_WRITE;
            bus_addr <= request_address[11:0];

            if (execute_open) begin
              session <= request_data;
              finish_executed(STATUS_OK, decide_value);
            end
            if (execute_range) finish_executed(STATUS_RANGE, decide_value);
            if (execute_error) finish_executed(STATUS_BUS_ERROR, decide_value);
            if (execute_local) finish_executed(STATUS_OK, decide_value);
            if (execute_block) state <= BLOCK_START;
            if (execute_bus) begin
              bus_req <= 1'b1;
              state <= BUS_WAIT;
            end

            if (execute_local && local_write) begin
              address_select <= request_address[3:2];
              if (request_address[7:4] == 4'h0) begin
                address_write <= 1'b1;
              end else begin
                event_enable <= request_data[1:0];
                event_mac <= request_mac;
                event_ip <= request_ip;
                event_port <= request_port;
              end
            end
          end
        end

        BUS_WAIT: if (bus_ack) begin
          if (bus_err) finish_executed(STATUS_BUS_ERROR, '0);
          else         finish_executed(STATUS_OK, bus_we ? 32'd0 : bus_rdata);
        end

        BLOCK_START: begin
          block_timer <= block_timer + 1'b1;
          if (block_timeout) begin
            finish_executed(STATUS_RESET, '0);
          end else if (block_ready) begin
            block_req <= 1'b1;
            state <= BLOCK_WAIT;
          end
        end

        BLOCK_WAIT: begin
          block_timer <= block_timer + 1'b1;
          if (buffer_write) buffer_address <= buffer_address + 1'b1;

          if (block_done) begin
            case (block_status)
              2'd0: begin
                finish_executed(STATUS_OK, {23'd0, request_data[8:0]});
                stored_items <= request_data[8:0];
                stored_sums <= block_kind == 2'd1;
                response_items <= request_data[8:0];
                response_sums <= block_kind == 2'd1;
              end
              2'd1: finish_executed(STATUS_NOT_LOCKED, '0);
              2'd2: finish_executed(STATUS_NOT_HELD, '0);
              default: finish_executed(STATUS_RESET, '0);
            endcase
          end else if (block_timeout) begin
            finish_executed(STATUS_RESET, '0);
          end
        end

        RESPOND: begin
          response_valid <= 1'b1;
          if (store) begin
            stored_status <= response_status;
            stored_value <= response_value;
            stored_valid <= 1'b1;
            store <= 1'b0;
          end
          if (response_valid && response_sent) begin
            response_valid <= 1'b0;
            request_done <= 1'b1;
            address_write <= 1'b0;
            if (address_write) begin
              case (address_select)
                2'd0: own_mac[47:32] <= request_data[15:0];
                2'd1: own_mac[31:0] <= request_data;
                2'd2: own_ip <= request_data;
                default: own_port <= request_data[15:0];
              endcase
            end
            state <= IDLE;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

endmodule
