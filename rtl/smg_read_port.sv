// Output buffer pairs, set publication and the fixed-latency read port.
module smg_read_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rd_en,
  input  logic [9:0]  rd_addr,
  input  logic        rd_release,
  output logic [31:0] rd_data,
  output logic        rd_set_ready,
  output logic [4:0]  rd_set_codes,
  output logic        fill_pair,
  output logic        pair_free,
  input  logic        wr_en,
  input  logic        wr_lag1,
  input  logic [8:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic        set_done,
  input  logic [4:0]  set_count,
  output logic        set_held,
  output logic        unheld_access,
  output logic [1:0]  lag0_en,
  output logic [1:0]  lag0_we,
  output logic [8:0]  lag0_addr0,
  output logic [8:0]  lag0_addr1,
  output logic [31:0] lag0_wdata0,
  output logic [31:0] lag0_wdata1,
  input  logic [31:0] lag0_rdata0,
  input  logic [31:0] lag0_rdata1,
  output logic [1:0]  lag1_en,
  output logic [1:0]  lag1_we,
  output logic [7:0]  lag1_addr0,
  output logic [7:0]  lag1_addr1,
  output logic [31:0] lag1_wdata0,
  output logic [31:0] lag1_wdata1,
  input  logic [31:0] lag1_rdata0,
  input  logic [31:0] lag1_rdata1
);

  logic            read_pin;
  logic            release_pin;
  logic [9:0]      addr_pin;
  logic            read_pair;      // pair published next, or held
  logic [1:0]      pair_full;
  logic [1:0][4:0] pair_count;
  logic            release_set;
  logic            publish;
  logic            ready_next;
  logic [1:0]      block;
  logic [3:0]      row;
  logic [3:0]      col;
  logic            read_go;
  logic            mirror;
  logic            in_range;
  logic            lag0_read;
  logic            lag1_read;
  logic [8:0]      lag0_read_addr;
  logic [1:0]      reader_owns;
  logic [1:0]      lag0_write;
  logic [1:0]      lag1_write;
  logic            word_valid;
  logic            word_mirror;
  logic            word_lag1;
  logic            word_pair;
  logic [31:0]     raw_word;
  logic            raw_valid;
  logic            raw_mirror;

  // PIN REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pin <= 1'b0;
      release_pin <= 1'b0;
    end else begin
      read_pin <= rd_en;
      release_pin <= rd_release;
    end
  end

  always_ff @(posedge clk) begin
    addr_pin <= rd_addr;
  end

  // PAIR BOOKKEEPING
  assign release_set = release_pin & rd_set_ready;
  assign publish = ~rd_set_ready & pair_full[read_pair];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_pair <= 1'b0;
    end else if (set_done) begin
      fill_pair <= ~fill_pair;
    end
  end

  genvar p;
  generate
    for (p = 0; p < 2; p++) begin : g_pair
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          pair_full[p] <= 1'b0;
        end else if (set_done && fill_pair == 1'(p)) begin
          pair_full[p] <= 1'b1;
        end else if (release_set && read_pair == 1'(p)) begin
          pair_full[p] <= 1'b0;
        end
      end

      // Read only while the pair is full, so it needs no reset.
      always_ff @(posedge clk) begin
        if (set_done && fill_pair == 1'(p)) begin
          pair_count[p] <= set_count;
        end
      end
    end
  endgenerate

  assign pair_free = ~pair_full[fill_pair];

  // PUBLICATION
  // A release clears rd_set_ready for one cycle at least, because publish
  // only looks at the next pair once the flag is low.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_set_ready <= 1'b0;
      rd_set_codes <= 5'd0;
      read_pair <= 1'b0;
    end else if (release_set) begin
      rd_set_ready <= 1'b0;
      rd_set_codes <= 5'd0;
      read_pair <= ~read_pair;
    end else if (publish) begin
      rd_set_ready <= 1'b1;
      rd_set_codes <= pair_count[read_pair];
    end
  end

  assign set_held = rd_set_ready;

  // UNHELD ACCESS
  // A read or release acts only if a set is held after the edge that samples
  // it, so the flag sets at that edge from rd_set_ready's next value, and
  // holds until the next core reset.
  assign ready_next = ~release_set & (publish | rd_set_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unheld_access <= 1'b0;
    end else if ((rd_en | rd_release) & ~ready_next) begin
      unheld_access <= 1'b1;
    end
  end

  // READ ADDRESS
  assign block = addr_pin[9:8];
  assign row = addr_pin[7:4];
  assign col = addr_pin[3:0];
  assign read_go = read_pin & rd_set_ready;
  assign mirror = ~block[0] && row > col;
  assign in_range = block != 2'b11 && {1'b0, row} < rd_set_codes && {1'b0, col} < rd_set_codes;
  assign lag0_read = read_go & ~block[0];
  assign lag1_read = read_go & ~block[1] & block[0];
  assign lag0_read_addr = mirror ? {block[1], col, row} : {block[1], row, col};

  // MACRO PORTS
  // The held pair belongs to the reader, every other pair to the writer,
  // which only ever fills a pair that is not full.
  generate
    for (p = 0; p < 2; p++) begin : g_port
      assign reader_owns[p] = rd_set_ready && read_pair == 1'(p);
      assign lag0_write[p] = wr_en && !wr_lag1 && fill_pair == 1'(p);
      assign lag1_write[p] = wr_en && wr_lag1 && fill_pair == 1'(p);
      assign lag0_we[p] = lag0_write[p];
      assign lag1_we[p] = lag1_write[p];
      assign lag0_en[p] = lag0_write[p] | (lag0_read & reader_owns[p]);
      assign lag1_en[p] = lag1_write[p] | (lag1_read & reader_owns[p]);
    end
  endgenerate

  assign lag0_addr0 = reader_owns[0] ? lag0_read_addr : wr_addr;
  assign lag0_addr1 = reader_owns[1] ? lag0_read_addr : wr_addr;
  assign lag1_addr0 = reader_owns[0] ? addr_pin[7:0] : wr_addr[7:0];
  assign lag1_addr1 = reader_owns[1] ? addr_pin[7:0] : wr_addr[7:0];
  assign lag0_wdata0 = wr_data;
  assign lag0_wdata1 = wr_data;
  assign lag1_wdata0 = wr_data;
  assign lag1_wdata1 = wr_data;

  // READ PIPELINE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      raw_valid <= 1'b0;
    end else begin
      word_valid <= read_go & in_range;
      raw_valid <= word_valid;
    end
  end

  always_ff @(posedge clk) begin
    word_mirror <= mirror;
    word_lag1 <= block[0];
    word_pair <= read_pair;
    raw_mirror <= word_mirror;
  end

  always_ff @(posedge clk) begin
    case ({word_lag1, word_pair})
      2'b00: raw_word <= lag0_rdata0;
      2'b01: raw_word <= lag0_rdata1;
      2'b10: raw_word <= lag1_rdata0;
      default: raw_word <= lag1_rdata1;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_data <= 32'd0;
    end else if (!raw_valid) begin
      rd_data <= 32'd0;
    end else if (raw_mirror) begin
      rd_data <= {raw_word[31:16], -raw_word[15:0]};
    end else begin
      rd_data <= raw_word;
    end
  end

endmodule
