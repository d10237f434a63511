// Register ring node: answers packets in place and passes accesses to the clk_dsp responder.
module ring_node (
  input  logic        clk,             // clk_ring
  input  logic        rst_n,

  input  logic [7:0]  in_data,
  input  logic        in_frame,
  output logic [7:0]  out_data,
  output logic        out_frame,

  input  logic        dsp_ready,       // from clk_dsp
  input  logic        dsp_stopped,     // dsp_stop_ack, from clk_dsp

  output logic        req,
  output logic        req_write,
  output logic [15:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic        ack,             // from clk_dsp
  input  logic [3:0]  ack_status,
  input  logic [31:0] ack_rdata
);

  localparam logic [3:0] NODE_ADDRESS     = 4'hC;
  localparam logic [3:0] TYPE_POLL        = 4'h0;
  localparam logic [3:0] TYPE_READ        = 4'h1;
  localparam logic [3:0] TYPE_WRITE       = 4'h2;
  localparam logic [3:0] STATUS_REFUSED   = 4'h9;
  localparam logic [3:0] STATUS_PENDING   = 4'hA;
  localparam logic [3:0] STATUS_UNMAPPED  = 4'hB;
  localparam logic [3:0] STATUS_NO_ACCESS = 4'hC;

  logic        ready_seen;
  logic        stopped_seen;
  logic        ack_seen;

  logic [2:0]  position;               // byte of the packet now at the input, 7 past the end
  logic        addressed;              // packet now passing is for this node
  logic        header_match;           // byte 0 of a packet for this node
  logic        answering;
  logic        last_byte;

  logic [3:0]  packet_type;
  logic [15:0] packet_addr;
  logic [23:0] packet_data;

  logic        pending;                // access started, result not yet taken
  logic [3:0]  result_status;
  logic [15:0] result_addr;
  logic [31:0] result_data;
  logic [3:0]  answer_status;
  logic [31:0] answer_data;
  logic [7:0]  answer_byte;
  logic        start;
  logic        take;

  // SYNCHRONIZERS
  sync_cell #(
    .STAGES      (2),
    .RESET_VALUE (1'b0)
  ) u_ready_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (dsp_ready),
    .q     (ready_seen)
  );

  sync_cell #(
    .STAGES      (2),
    .RESET_VALUE (1'b0)
  ) u_stopped_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (dsp_stopped),
    .q     (stopped_seen)
  );

  sync_cell #(
    .STAGES      (2),
    .RESET_VALUE (1'b0)
  ) u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ack),
    .q     (ack_seen)
  );

  // PACKET POSITION
  assign header_match = in_frame && (position == 3'd0) && (in_data[7:4] == NODE_ADDRESS);
  assign answering    = header_match || (in_frame && addressed && (position != 3'd7));
  assign last_byte    = in_frame && addressed && (position == 3'd6);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position  <= '0;
      addressed <= 1'b0;
    end else if (!in_frame) begin
      position  <= '0;
      addressed <= 1'b0;
    end else begin
      if (position != 3'd7) begin
        position <= position + 3'd1;
      end
      if (position == 3'd0) begin
        addressed <= in_data[7:4] == NODE_ADDRESS;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (in_frame) begin
      case (position)
        3'd0:    packet_type        <= in_data[3:0];
        3'd1:    packet_addr[15:8]  <= in_data;
        3'd2:    packet_addr[7:0]   <= in_data;
        3'd3:    packet_data[23:16] <= in_data;
        3'd4:    packet_data[15:8]  <= in_data;
        3'd5:    packet_data[7:0]   <= in_data;
        default: ;
      endcase
    end
  end

  // ANSWER IN PLACE
  // Byte 0 already leaves before the packet length is known, so a short packet for this
  // node is answered too, although it starts no access.
  assign answer_status = pending ? STATUS_PENDING : result_status;
  assign answer_data   = pending ? 32'd0 : result_data;

  always_comb begin
    case (position)
      3'd0:    answer_byte = {in_data[7:4], answer_status};
      3'd1:    answer_byte = result_addr[15:8];
      3'd2:    answer_byte = result_addr[7:0];
      3'd3:    answer_byte = answer_data[31:24];
      3'd4:    answer_byte = answer_data[23:16];
      3'd5:    answer_byte = answer_data[15:8];
      default: answer_byte = answer_data[7:0];
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_data  <= '0;
      out_frame <= 1'b0;
    end else begin
      out_data  <= answering ? answer_byte : in_data;
      out_frame <= in_frame;
    end
  end

  // ACCESS START
  assign start = last_byte && !pending && ready_seen && !stopped_seen &&
                 ((packet_type == TYPE_READ) || (packet_type == TYPE_WRITE));

  // The held request registers are loaded only here, while req is low, and the responder
  // reads them only while req is high, so they need no reset.
  always_ff @(posedge clk) begin
    if (start) begin
      req_write <= packet_type == TYPE_WRITE;
      req_addr  <= packet_addr;
      req_wdata <= {packet_data, in_data};
    end
  end

  // HANDSHAKE AND RESULT
  // The result is not taken while a packet for this node is being answered, so that every
  // answer reports one consistent access.
  assign take = pending && req && ack_seen && !answering;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending       <= 1'b0;
      req           <= 1'b0;
      result_status <= STATUS_NO_ACCESS;
      result_addr   <= '0;
      result_data   <= '0;
    end else begin
      if (last_byte && !pending && (packet_type != TYPE_POLL)) begin
        result_addr <= packet_addr;
        result_data <= '0;
        if ((packet_type != TYPE_READ) && (packet_type != TYPE_WRITE)) begin
          result_status <= STATUS_UNMAPPED;
        end else if (!start) begin
          result_status <= STATUS_REFUSED;
        end
      end

      // An access still pending when clk_dsp is seen in reset is answered refused at once,
      // so that the ring gets its answer while the reset is held.
      if (start) begin
        pending <= 1'b1;
      end else if (pending && !ready_seen && !answering) begin
        pending       <= 1'b0;
        req           <= 1'b0;
        result_status <= STATUS_REFUSED;
        result_data   <= '0;
      end else if (pending && !req && !ack_seen) begin
        req <= 1'b1;
      end else if (take) begin
        pending       <= 1'b0;
        req           <= 1'b0;
        result_status <= ack_status;
        result_data   <= ack_rdata;
      end
    end
  end

endmodule
