module vl_mem (
  input  logic              clk,
  input  logic              rst,
  input  logic              rst_n,
  input  logic              core_run,

  input  logic              beat_valid,
  input  logic [3:0][31:0]  beat_addr,
  input  logic [3:0][31:0]  beat_data,
  input  logic [3:0][4:0]   beat_thread,
  input  logic [3:0]        beat_slot_valid,
  input  logic [2:0]        beat_warp,
  input  logic [3:0]        beat_reg,
  input  logic              beat_store,
  input  logic [2:0]        beat_entry,

  output logic              mem_a_valid,
  input  logic              mem_a_ready,
  output logic [127:0]      mem_a_addr,
  output logic [2:0]        mem_a_warp,
  output logic [3:0]        mem_a_reg,
  output logic              mem_a_store,
  output logic [2:0]        mem_a_entry,
  output logic [19:0]       mem_a_thread,
  output logic [3:0]        mem_a_slot_valid,

  output logic              mem_w_valid,
  input  logic              mem_w_ready,
  output logic [127:0]      mem_w_data,

  input  logic              mem_r_valid,
  output logic              mem_r_ready,
  input  logic [127:0]      mem_r_data,
  input  logic [2:0]        mem_r_entry,
  input  logic [19:0]       mem_r_thread,
  input  logic [3:0]        mem_r_slot_valid,

  output logic              cr_return,
  output logic              force_req,
  input  logic              force_ack,

  output logic [2:0]        lr_head_entry,
  output logic [3:0][4:0]   lr_head_thread,
  output logic [3:0][31:0]  lr_head_data,
  output logic              lr_candidate_valid,
  output logic [2:0]        lr_candidate_entry,
  output logic [3:0][4:0]   lr_candidate_thread,
  output logic [3:0]        lr_candidate_slot_valid,
  input  logic              lr_pop,
  input  logic              lr_held_next,

  input  logic              wb_busy,
  output logic              dp_busy
);

  // The output registers hold the sixteenth queue entry, so each array has 15 rows.
  localparam int DEPTH = 15;
  localparam int ADDRESS_BITS = 128 + 20 + 4 + 3 + 4 + 1 + 3;

  function automatic logic [3:0] advance(input logic [3:0] index);
    advance = (index == 4'(DEPTH - 1)) ? 4'd0 : index + 4'd1;
  endfunction

  // address side
  logic [DEPTH-1:0][ADDRESS_BITS-1:0] address_array;
  logic [3:0]                         address_head;
  logic [3:0]                         address_tail;
  logic [3:0]                         address_count;
  logic [ADDRESS_BITS-1:0]            address_incoming;
  logic [ADDRESS_BITS-1:0]            address_oldest;
  logic                               address_fire;
  logic                               address_bypass;
  logic                               address_from_array;
  logic                               address_write;
  logic                               oldest_is_load;
  logic                               load_blocked;

  // stores whose address beat is accepted minus stores whose data beat is accepted
  logic signed [5:0]                  store_lead;

  assign address_incoming = {beat_addr, beat_thread, beat_slot_valid, beat_warp, beat_reg, beat_store, beat_entry};
  assign address_fire = mem_a_valid & mem_a_ready;

  always_comb begin
    address_oldest = '0;
    for (int i = 0; i < DEPTH; i++) begin
      address_oldest = address_oldest | ({ADDRESS_BITS{address_head == 4'(i)}} & address_array[i]);
    end
  end

  // A load's address beat waits while an older store's data beat is pending,
  // so that at most one entry completes in a cycle.
  assign load_blocked = (store_lead > 6'sd0) | (mem_a_valid & mem_a_store & (store_lead == 6'sd0));
  assign oldest_is_load = ~address_oldest[3];
  assign address_from_array = (address_count != 4'd0) & (~mem_a_valid | address_fire) & ~(oldest_is_load & load_blocked);
  assign address_bypass = (address_count == 4'd0) & beat_valid & ~mem_a_valid & ~(~beat_store & load_blocked);
  assign address_write = beat_valid & ~address_bypass;

  for (genvar i = 0; i < DEPTH; i++) begin : g_address_row
    always_ff @(posedge clk) begin
      if (address_write & (address_tail == 4'(i))) begin
        address_array[i] <= address_incoming;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      address_head <= 4'd0;
      address_tail <= 4'd0;
      address_count <= 4'd0;
    end else begin
      if (address_from_array) begin
        address_head <= advance(address_head);
      end
      if (address_write) begin
        address_tail <= advance(address_tail);
      end
      address_count <= address_from_array ? (address_write ? address_count : address_count - 4'd1) : (address_write ? address_count + 4'd1 : address_count);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      mem_a_valid <= 1'b0;
    end else begin
      mem_a_valid <= address_from_array | address_bypass | (mem_a_valid & ~address_fire);
    end
  end

  // mem_a_ready only enables the output register
  always_ff @(posedge clk) begin
    if (address_from_array | address_bypass) begin
      {mem_a_addr, mem_a_thread, mem_a_slot_valid, mem_a_warp, mem_a_reg, mem_a_store, mem_a_entry} <= (address_count != 4'd0) ? address_oldest : address_incoming;
    end
  end

  // store data side
  logic [DEPTH-1:0][127:0] data_array;
  logic [3:0]              data_head;
  logic [3:0]              data_tail;
  logic [3:0]              data_count;
  logic [127:0]            data_oldest;
  logic                    data_fire;
  logic                    data_incoming;
  logic                    data_bypass;
  logic                    data_from_array;
  logic                    data_write;

  assign data_fire = mem_w_valid & mem_w_ready;
  assign data_incoming = beat_valid & beat_store;
  assign data_from_array = (data_count != 4'd0) & (~mem_w_valid | data_fire);
  assign data_bypass = (data_count == 4'd0) & data_incoming & ~mem_w_valid;
  assign data_write = data_incoming & ~data_bypass;

  for (genvar i = 0; i < DEPTH; i++) begin : g_data_row
    always_ff @(posedge clk) begin
      if (data_write & (data_tail == 4'(i))) begin
        data_array[i] <= beat_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      data_head <= 4'd0;
      data_tail <= 4'd0;
      data_count <= 4'd0;
    end else begin
      if (data_from_array) begin
        data_head <= advance(data_head);
      end
      if (data_write) begin
        data_tail <= advance(data_tail);
      end
      data_count <= data_from_array ? (data_write ? data_count : data_count - 4'd1) : (data_write ? data_count + 4'd1 : data_count);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      mem_w_valid <= 1'b0;
    end else begin
      mem_w_valid <= data_from_array | data_bypass | (mem_w_valid & ~data_fire);
    end
  end

  always_comb begin
    data_oldest = '0;
    for (int i = 0; i < DEPTH; i++) begin
      data_oldest = data_oldest | ({128{data_head == 4'(i)}} & data_array[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (data_from_array | data_bypass) begin
      mem_w_data <= (data_count != 4'd0) ? data_oldest : beat_data;
    end
  end

  // entry completion, in order and at most one per cycle
  logic complete;

  assign complete = (address_fire & ~mem_a_store)
                  | (address_fire & mem_a_store & (store_lead < 6'sd0))
                  | (data_fire & (store_lead > 6'sd0))
                  | (address_fire & mem_a_store & data_fire & (store_lead == 6'sd0));

  always_ff @(posedge clk) begin
    if (rst) begin
      store_lead <= 6'sd0;
      cr_return <= 1'b0;
    end else begin
      store_lead <= data_fire ? ((address_fire & mem_a_store) ? store_lead : store_lead - 6'sd1) : ((address_fire & mem_a_store) ? store_lead + 6'sd1 : store_lead);
      cr_return <= complete;
    end
  end

  // load-return buffer: tags shift toward the head, data stays in place
  logic [3:0][127:0] return_data;
  logic [3:0][26:0]  return_tag;
  logic [1:0]        return_head;
  logic [1:0]        return_tail;
  logic [2:0]        return_count;
  logic [2:0]        return_count_next;
  logic [2:0]        return_position;
  logic              return_fire;
  logic              return_present;

  assign return_fire = mem_r_valid & mem_r_ready;
  assign return_count_next = return_fire ? (lr_pop ? return_count : return_count + 3'd1) : (lr_pop ? return_count - 3'd1 : return_count);
  assign return_position = return_count - 3'(lr_pop);

  // While mem_r_ready is high the slot at the tail and the tag after the last one are free, so they take the
  // bus whether or not a beat comes, and only a handshake moves the tail and the count. This keeps
  // mem_r_valid off the enables of the buffer.
  always_ff @(posedge clk) begin
    if (mem_r_ready) begin
      return_data[return_tail] <= mem_r_data;
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_return_tag
    logic [26:0] behind;

    if (i < 3) begin : g_inner
      assign behind = return_tag[i + 1];
    end else begin : g_last
      assign behind = return_tag[i];
    end

    always_ff @(posedge clk) begin
      if (mem_r_ready & (return_position == 3'(i))) begin
        return_tag[i] <= {mem_r_entry, mem_r_thread, mem_r_slot_valid};
      end else if (lr_pop) begin
        return_tag[i] <= behind;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      return_head <= 2'd0;
      return_tail <= 2'd0;
      return_count <= 3'd0;
    end else begin
      return_head <= return_head + 2'(lr_pop);
      return_tail <= return_tail + 2'(return_fire);
      return_count <= return_count_next;
    end
  end

  logic return_full_next;

  assign return_full_next = ~lr_pop & ((return_count == 3'd4) | ((return_count == 3'd3) & return_fire));

  // low from the edge that samples rst_n low, high from the third edge after the tree releases
  always_ff @(posedge clk) begin
    mem_r_ready <= rst_n & core_run & ~return_full_next;
  end

  assign return_present = (return_count != 3'd0);
  assign lr_head_entry = return_tag[0][26:24];
  assign lr_head_thread = return_tag[0][23:4];
  assign lr_head_data = return_data[return_head];

  // The beat that write-back filters next: the second one while it holds the first, else
  // the one arriving now, since the buffer is then empty. Registered to keep the mux off that path.
  // A tag taken without a handshake is never used, since the candidate is then not valid.
  logic [26:0] return_incoming;
  logic [26:0] second_kept;
  logic        take_incoming;
  logic [26:0] candidate_tag;

  assign return_incoming = {mem_r_entry, mem_r_thread, mem_r_slot_valid};
  assign second_kept = lr_pop ? return_tag[2] : return_tag[1];
  assign take_incoming = ~lr_held_next | (mem_r_ready & (return_position == 3'd1));

  always_ff @(posedge clk) begin
    if (rst) begin
      lr_candidate_valid <= 1'b0;
    end else begin
      lr_candidate_valid <= lr_held_next ? (return_count_next > 3'd1) : return_fire;
    end
  end

  always_ff @(posedge clk) begin
    candidate_tag <= take_incoming ? return_incoming : second_kept;
  end

  assign {lr_candidate_entry, lr_candidate_thread, lr_candidate_slot_valid} = candidate_tag;

  // wait of the oldest beat; one forced slot per beat
  logic [4:0] wait_count;
  logic [4:0] wait_count_next;
  logic       granted;
  logic       granted_next;

  assign wait_count_next = (lr_pop | ~return_present) ? 5'd0 : (wait_count + {4'd0, ~wait_count[4]});
  assign granted_next = ~lr_pop & (granted | force_ack);

  always_ff @(posedge clk) begin
    if (rst) begin
      wait_count <= 5'd0;
      granted <= 1'b0;
      force_req <= 1'b0;
    end else begin
      wait_count <= wait_count_next;
      granted <= granted_next;
      force_req <= wait_count_next[4] & ~granted_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      dp_busy <= 1'b0;
    end else begin
      dp_busy <= wb_busy | mem_a_valid | mem_w_valid | (address_count != 4'd0) | (data_count != 4'd0) | return_present;
    end
  end

endmodule
