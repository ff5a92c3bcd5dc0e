// Transmit side: picks the next datagram or ARP reply, builds the frame and drives the RGMII DDR pairs.
module host_tx (
  input  logic         clk,                     // eth_tx_clk
  input  logic         rst,
  input  logic [47:0]  own_mac,
  input  logic [31:0]  own_ip,
  input  logic [15:0]  own_port,

  // ARP reply
  input  logic         arp_valid,
  input  logic [47:0]  arp_mac,
  input  logic [31:0]  arp_ip,
  output logic         arp_sent,

  // Response
  input  logic         response_valid,
  output logic         response_sent,
  input  logic [47:0]  request_mac,
  input  logic [31:0]  request_ip,
  input  logic [15:0]  request_port,
  input  logic [7:0]   request_op,
  input  logic [15:0]  request_count,
  input  logic [31:0]  request_sequence,
  input  logic [31:0]  request_address,
  input  logic [15:0]  device_count,
  input  logic [7:0]   response_status,
  input  logic         response_replayed,
  input  logic [31:0]  response_value,
  input  logic [8:0]   response_items,
  input  logic         response_sums,

  // Event
  input  logic         event_valid,
  output logic         event_sent,
  input  logic [47:0]  event_mac,
  input  logic [31:0]  event_ip,
  input  logic [15:0]  event_port,
  input  logic         event_complete,
  input  logic         event_band,
  input  logic [31:0]  event_sequence,
  input  logic [31:0]  event_window,
  input  logic [127:0] event_body,

  // Readout buffer, two-cycle read
  output logic [8:0]   buffer_address,
  input  logic [35:0]  buffer_data,

  // RGMII transmit pairs for ODDRX1F D0 and D1
  output logic [4:0]   rgmii_rise,              // {TX_CTL, TXD[3:0]}
  output logic [4:0]   rgmii_fall
);

  typedef enum logic [1:0] { JOB_ARP, JOB_RESPONSE, JOB_EVENT } job_t;

  localparam int PREAMBLE = 8;
  localparam int HEADER = 42;                   // Ethernet, IPv4 and UDP headers
  localparam int RESPONSE_HEAD = 24;
  localparam int EVENT_LENGTH = 36;
  localparam int MIN_DATA = 60;
  localparam int GAP = 12;

  // JOB SELECTION
  // The next job is picked a cycle before it starts, so the wide field
  // latches are enabled from flops.
  logic        pick_event, pick_response, pick_arp;
  logic [10:0] pick_body, pick_payload, pick_data;
  logic        start;
  logic        busy;
  logic        idle;                            // not busy, a flop of its own for the clears
  job_t        job;
  logic [11:0] position;
  logic [10:0] index;                           // data byte two after position, negative in the preamble
  logic [10:0] body_length;
  logic [10:0] payload_length;
  logic [10:0] data_length;                     // padded, without FCS
  logic [11:0] end_position;
  logic [11:0] data_end;
  logic [11:0] fcs_end;

  // Destination of the job, latched at its start, because an EVENT_CONTROL
  // write may move the event destination while an event is being sent
  logic [47:0]  dest_mac;
  logic [31:0]  dest_ip;
  logic [15:0]  dest_port;
  logic         job_event;

  // Event fields, latched at the pick, because the queue is distributed RAM
  // and its read is too slow in front of the header mux
  logic         saved_complete;
  logic         saved_band;
  logic [31:0]  saved_sequence;
  logic [31:0]  saved_window;
  logic [127:0] saved_body;

  // Payload fields. The response fields are read live, because the engine and
  // the parser hold them until response_sent, after the FCS has left.
  logic [7:0]   head_op;
  logic [15:0]  head_count;
  logic [31:0]  head_sequence;
  logic [191:0] tail;                           // payload bytes 12 to 35

  assign head_op = job_event ? 8'h80 : request_op;
  assign head_count = job_event ? device_count : request_count;
  assign head_sequence = job_event ? saved_sequence : request_sequence;
  assign tail = job_event
    ? {saved_complete ? 8'd2 : 8'd1, saved_complete ? 8'hFF : {7'd0, saved_band}, 16'd0, saved_window, saved_body}
    : {request_address, device_count, response_status, {7'd0, response_replayed}, response_value, 96'd0};

  logic [10:0] item_body;

  // Registered, because the engine sets the items a cycle before response_valid
  always_ff @(posedge clk)
    item_body <= response_sums ? ({2'd0, response_items} << 3) - {2'd0, response_items}
                               : ({2'd0, response_items} << 2) + {2'd0, response_items};

  // The reset clears only the job state, the frame length and the sent pulses.
  // It stays off the enables of the wide field latches, which the host reset
  // would otherwise reach through the pick logic.
  always_ff @(posedge clk) begin
    arp_sent <= 1'b0;
    response_sent <= 1'b0;
    event_sent <= 1'b0;

    if (idle) begin
      position <= '0;
      index <= -11'(PREAMBLE - 2);
      pick_event <= event_valid && !start;
      pick_response <= !event_valid && response_valid && !start;
      pick_arp <= !event_valid && !response_valid && arp_valid && !start;
      pick_body <= event_valid ? 11'd16 : response_valid ? item_body : '0;
      pick_payload <= event_valid ? 11'(EVENT_LENGTH) : response_valid ? 11'(RESPONSE_HEAD) + item_body : '0;
      pick_data <= event_valid ? 11'(HEADER + EVENT_LENGTH)
                 : response_valid ? 11'(HEADER + RESPONSE_HEAD) + item_body : 11'(MIN_DATA);

      if (start) begin
        busy <= 1'b1;
        idle <= 1'b0;
        body_length <= pick_body;
        payload_length <= pick_payload;
        data_length <= pick_data;
      end

      if (pick_event) begin
        job <= JOB_EVENT;
        job_event <= 1'b1;
        dest_mac <= event_mac;
        dest_ip <= event_ip;
        dest_port <= event_port;
        saved_complete <= event_complete;
        saved_band <= event_band;
        saved_sequence <= event_sequence;
        saved_window <= event_window;
        saved_body <= event_body;
      end else if (pick_response) begin
        job <= JOB_RESPONSE;
        job_event <= 1'b0;
        dest_mac <= request_mac;
        dest_ip <= request_ip;
        dest_port <= request_port;
      end else if (pick_arp) begin
        job <= JOB_ARP;
        job_event <= 1'b0;
        dest_mac <= arp_mac;
        dest_ip <= arp_ip;
      end
    end else begin
      position <= position + 1'b1;
      index <= index + 1'b1;
      if (position == end_position) begin
        busy <= 1'b0;
        idle <= 1'b1;
      end

      // Sources release their fields at the end of the FCS, well before the
      // gap ends and the next job is picked.
      if (position == fcs_end) begin
        arp_sent <= job == JOB_ARP;
        response_sent <= job == JOB_RESPONSE;
        event_sent <= job == JOB_EVENT;
      end
    end

    if (rst) begin
      busy <= 1'b0;
      idle <= 1'b1;
      data_length <= 11'(MIN_DATA);
      pick_event <= 1'b0;
      pick_response <= 1'b0;
      pick_arp <= 1'b0;
      arp_sent <= 1'b0;
      response_sent <= 1'b0;
      event_sent <= 1'b0;
    end
  end

  assign start = pick_event || pick_response || pick_arp;

  // Frame boundaries, registered a cycle after the job starts and first used
  // at the end of the preamble
  always_ff @(posedge clk) begin
    data_end <= 12'(PREAMBLE) + {1'b0, data_length};
    fcs_end <= 12'(PREAMBLE + 4) + {1'b0, data_length};
    end_position <= 12'(PREAMBLE + 4 + GAP - 1) + {1'b0, data_length};
  end

  // IP HEADER CHECKSUM
  // Two pipeline stages on fields that hold still for the whole frame; the
  // result is first used 32 cycles after the job starts.
  logic [15:0] ip_length;
  logic [15:0] udp_length;
  logic [17:0] sum_addresses;
  logic [18:0] sum_total;
  logic [15:0] ip_checksum;
  logic [16:0] fold_once;

  always_ff @(posedge clk) begin
    ip_length <= 16'd28 + {5'd0, payload_length};
    udp_length <= 16'd8 + {5'd0, payload_length};
  end
  assign fold_once = {1'b0, sum_total[15:0]} + {14'd0, sum_total[18:16]};

  always_ff @(posedge clk) begin
    sum_addresses <= {2'd0, own_ip[31:16]} + {2'd0, own_ip[15:0]} + {2'd0, dest_ip[31:16]} + {2'd0, dest_ip[15:0]};
    sum_total <= {1'b0, sum_addresses} + 19'h0C511 + {3'd0, ip_length};
    ip_checksum <= ~(fold_once[15:0] + {15'd0, fold_once[16]});
  end

  // BODY ITEMS
  // Items are prefetched from the readout buffer one ahead and shifted out
  // from the top of a 56-bit register. A 5-byte item is fetched in four
  // cycles, one less than it takes to send.
  logic [55:0] item;
  logic [2:0]  item_left;                       // bytes of the current item not yet sent
  logic [2:0]  item_left_next;
  logic        item_empty;                      // item_left is zero
  logic        item_ending;                     // item_left is one
  logic        item_load;
  logic        item_take;
  logic [55:0] next_item;
  logic        next_valid;
  logic [8:0]  items_fetched;
  logic [1:0]  fetch_step;
  logic        body_advance;
  logic        fetch_start;

  assign fetch_start = !next_valid && fetch_step == 2'd0 && items_fetched != response_items
                       && busy && job == JOB_RESPONSE;

  // The item decisions use decoded flags of item_left, so the enable of the
  // item register is one LUT from flip-flops.
  assign item_load = next_valid && (item_empty || (body_advance && item_ending));
  assign item_take = body_advance || (next_valid && item_empty);

  always_comb begin
    item_left_next = item_left;
    if (body_advance) item_left_next = item_left - 1'b1;
    if (item_load) item_left_next = response_sums ? 3'd7 : 3'd5;
  end

  always_ff @(posedge clk) begin
    if (item_take) item <= item_load ? next_item : item << 8;
    if (idle) begin
      item_left <= '0;
      item_empty <= 1'b1;
      item_ending <= 1'b0;
    end else begin
      item_left <= item_left_next;
      item_empty <= item_left_next == 3'd0;
      item_ending <= item_left_next == 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (idle) begin
      buffer_address <= '0;
      items_fetched <= '0;
      fetch_step <= '0;
    end else begin
      case (fetch_step)
        2'd0: if (fetch_start) begin
          buffer_address <= buffer_address + 1'b1;
          fetch_step <= 2'd1;
        end
        2'd1: begin
          if (response_sums) buffer_address <= buffer_address + 1'b1;
          fetch_step <= 2'd2;
        end
        2'd2: begin
          if (response_sums) next_item[35:0] <= buffer_data;
          else next_item <= {4'd0, buffer_data, 16'd0};
          fetch_step <= 2'd3;
        end
        default: begin
          if (response_sums) next_item[55:36] <= buffer_data[19:0];
          items_fetched <= items_fetched + 1'b1;
          fetch_step <= 2'd0;
        end
      endcase
    end
  end

  // The clears are data terms. As a reset of its own they would give the flop
  // a slice alone, which the placer can put far from its logic.
  always_ff @(posedge clk)
    next_valid <= !idle && !item_load && (next_valid || fetch_step == 2'd3);

  // FRAME CONTENT
  // Every header byte sits at a constant place in a packed array, one for
  // UDP frames and one for ARP replies, and the byte counter selects from it.
  logic [79:0][7:0] udp_header;
  logic [47:0][7:0] arp_header;
  logic [7:0]  content;
  logic        is_udp;
  logic        in_body;

  assign is_udp = job != JOB_ARP;

  always_comb begin
    udp_header = '0;
    arp_header = '0;
    udp_header[0] = dest_mac[47:40];
    arp_header[0] = dest_mac[47:40];
    udp_header[1] = dest_mac[39:32];
    arp_header[1] = dest_mac[39:32];
    udp_header[2] = dest_mac[31:24];
    arp_header[2] = dest_mac[31:24];
    udp_header[3] = dest_mac[23:16];
    arp_header[3] = dest_mac[23:16];
    udp_header[4] = dest_mac[15:8];
    arp_header[4] = dest_mac[15:8];
    udp_header[5] = dest_mac[7:0];
    arp_header[5] = dest_mac[7:0];
    udp_header[6] = own_mac[47:40];
    arp_header[6] = own_mac[47:40];
    udp_header[7] = own_mac[39:32];
    arp_header[7] = own_mac[39:32];
    udp_header[8] = own_mac[31:24];
    arp_header[8] = own_mac[31:24];
    udp_header[9] = own_mac[23:16];
    arp_header[9] = own_mac[23:16];
    udp_header[10] = own_mac[15:8];
    arp_header[10] = own_mac[15:8];
    udp_header[11] = own_mac[7:0];
    arp_header[11] = own_mac[7:0];
    udp_header[12] = 8'h08;
    arp_header[12] = 8'h08;
    arp_header[13] = 8'h06;
    udp_header[14] = 8'h45;
    arp_header[15] = 8'h01;
    udp_header[16] = ip_length[15:8];
    arp_header[16] = 8'h08;
    udp_header[17] = ip_length[7:0];
    arp_header[18] = 8'h06;
    arp_header[19] = 8'h04;
    udp_header[20] = 8'h40;
    arp_header[21] = 8'h02;
    udp_header[22] = 8'h40;
    arp_header[22] = own_mac[47:40];
    udp_header[23] = 8'h11;
    arp_header[23] = own_mac[39:32];
    udp_header[24] = ip_checksum[15:8];
    arp_header[24] = own_mac[31:24];
    udp_header[25] = ip_checksum[7:0];
    arp_header[25] = own_mac[23:16];
    udp_header[26] = own_ip[31:24];
    arp_header[26] = own_mac[15:8];
    udp_header[27] = own_ip[23:16];
    arp_header[27] = own_mac[7:0];
    udp_header[28] = own_ip[15:8];
    arp_header[28] = own_ip[31:24];
    udp_header[29] = own_ip[7:0];
    arp_header[29] = own_ip[23:16];
    udp_header[30] = dest_ip[31:24];
    arp_header[30] = own_ip[15:8];
    udp_header[31] = dest_ip[23:16];
    arp_header[31] = own_ip[7:0];
    udp_header[32] = dest_ip[15:8];
    arp_header[32] = dest_mac[47:40];
    udp_header[33] = dest_ip[7:0];
    arp_header[33] = dest_mac[39:32];
    udp_header[34] = own_port[15:8];
    arp_header[34] = dest_mac[31:24];
    udp_header[35] = own_port[7:0];
    arp_header[35] = dest_mac[23:16];
    udp_header[36] = dest_port[15:8];
    arp_header[36] = dest_mac[15:8];
    udp_header[37] = dest_port[7:0];
    arp_header[37] = dest_mac[7:0];
    udp_header[38] = udp_length[15:8];
    arp_header[38] = dest_ip[31:24];
    udp_header[39] = udp_length[7:0];
    arp_header[39] = dest_ip[23:16];
    arp_header[40] = dest_ip[15:8];
    arp_header[41] = dest_ip[7:0];
    udp_header[42] = 8'h47;
    udp_header[43] = 8'h4D;
    udp_header[44] = 8'h02;
    udp_header[45] = head_op;
    udp_header[46] = head_count[15:8];
    udp_header[47] = head_count[7:0];
    udp_header[48] = {5'd0, body_length[10:8]};
    udp_header[49] = body_length[7:0];
    udp_header[50] = head_sequence[31:24];
    udp_header[51] = head_sequence[23:16];
    udp_header[52] = head_sequence[15:8];
    udp_header[53] = head_sequence[7:0];
    udp_header[54] = tail[191:184];
    udp_header[55] = tail[183:176];
    udp_header[56] = tail[175:168];
    udp_header[57] = tail[167:160];
    udp_header[58] = tail[159:152];
    udp_header[59] = tail[151:144];
    udp_header[60] = tail[143:136];
    udp_header[61] = tail[135:128];
    udp_header[62] = tail[127:120];
    udp_header[63] = tail[119:112];
    udp_header[64] = tail[111:104];
    udp_header[65] = tail[103:96];
    udp_header[66] = tail[95:88];
    udp_header[67] = tail[87:80];
    udp_header[68] = tail[79:72];
    udp_header[69] = tail[71:64];
    udp_header[70] = tail[63:56];
    udp_header[71] = tail[55:48];
    udp_header[72] = tail[47:40];
    udp_header[73] = tail[39:32];
    udp_header[74] = tail[31:24];
    udp_header[75] = tail[23:16];
    udp_header[76] = tail[15:8];
    udp_header[77] = tail[7:0];
  end


  // The body window is decided one byte ahead to keep the compare off the
  // item register's enable path.
  always_ff @(posedge clk) begin
    if (idle) in_body <= 1'b0;
    else in_body <= job == JOB_RESPONSE && position + 1'b1 >= 12'(PREAMBLE + HEADER + RESPONSE_HEAD)
                    && position + 1'b1 < data_end;
  end

  assign body_advance = in_body;

  // The header byte is read in two registered steps, two bytes ahead: a byte
  // out of every group of 16, then the group.
  logic [4:0][7:0] udp_group;
  logic [2:0][7:0] arp_group;
  logic [6:0]      group;                     // index[10:4] of the step before
  logic [7:0]      header_byte;

  always_ff @(posedge clk) begin
    for (int g = 0; g < 5; g++) udp_group[g] <= udp_header[g * 16 + int'(index[3:0])];
    for (int g = 0; g < 3; g++) arp_group[g] <= arp_header[g * 16 + int'(index[3:0])];
    group <= index[10:4];

    if (group[6:3] != 0 || (is_udp ? group[2:0] > 3'd4 : group[2:0] > 3'd2))
      header_byte <= 8'h00;
    else
      header_byte <= is_udp ? udp_group[group[2:0]] : arp_group[group[1:0]];
  end

  assign content = in_body ? item[55:48] : header_byte;

  // FRAME SEQUENCE
  typedef enum logic [1:0] { PART_IDLE, PART_PREAMBLE, PART_DATA, PART_FCS } part_t;
  part_t       part;
  logic [7:0]  part_byte;
  logic [1:0]  fcs_index;
  logic [31:0] crc;
  logic [31:0] crc_next;

  always_ff @(posedge clk) begin
    if (rst || idle) begin
      part <= PART_IDLE;
    end else if (position < 12'(PREAMBLE)) begin
      part <= PART_PREAMBLE;
      part_byte <= position == 12'(PREAMBLE - 1) ? 8'hD5 : 8'h55;
    end else if (position < data_end) begin
      part <= PART_DATA;
      part_byte <= content;
    end else if (position < fcs_end) begin
      part <= PART_FCS;
      fcs_index <= position[1:0] - data_length[1:0];
    end else begin
      part <= PART_IDLE;
    end
  end

  host_crc32 u_crc (.crc_in(crc), .data(part_byte), .crc_out(crc_next));

  // RGMII OUTPUT
  logic [7:0] out_byte;

  always_comb begin
    case (fcs_index)
      2'd0:    out_byte = ~crc[7:0];
      2'd1:    out_byte = ~crc[15:8];
      2'd2:    out_byte = ~crc[23:16];
      default: out_byte = ~crc[31:24];
    endcase
    if (part != PART_FCS) out_byte = part_byte;
  end

  always_ff @(posedge clk) begin
    if (part == PART_PREAMBLE) crc <= '1;
    else if (part == PART_DATA) crc <= crc_next;

    if (rst || part == PART_IDLE) begin
      rgmii_rise <= '0;
      rgmii_fall <= '0;
    end else begin
      rgmii_rise <= {1'b1, out_byte[3:0]};
      rgmii_fall <= {1'b1, out_byte[7:4]};
    end
  end

endmodule
