// Complex multiply-accumulate lane of the Gram array.
module smg_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic [79:0] port_data,      // read registers of the four banks on this lane's port side
  input  logic [1:0]  select,
  input  logic        live,           // this lane's column is below K, with the select
  input  logic [19:0] bcast,
  input  logic        tag_valid,      // tags of the sample in the product stage
  input  logic        tag_first,
  input  logic        tag_edge,
  input  logic        tag_last,
  output logic [51:0] result_main,    // {I[25:0], Q[25:0]}
  output logic [51:0] result_edge
);

  logic        [19:0] operand_select;
  logic        [19:0] operand;
  logic signed [9:0]  x_i;
  logic signed [9:0]  x_q;
  logic signed [9:0]  y_i;
  logic signed [9:0]  y_q;
  logic signed [18:0] term_ii;
  logic signed [18:0] term_qq;
  logic signed [18:0] term_iq;
  logic signed [18:0] term_qi;
  logic signed [19:0] product_re;
  logic signed [19:0] product_im;
  logic               acc_valid;
  logic               acc_first;
  logic               acc_edge;
  logic               acc_last;
  logic               result_load;
  logic               take_main;
  logic               take_edge;
  logic signed [25:0] main_i;
  logic signed [25:0] main_q;
  logic signed [25:0] edge_i;
  logic signed [25:0] edge_q;
  logic signed [25:0] main_base_i;
  logic signed [25:0] main_base_q;
  logic signed [25:0] edge_base_i;
  logic signed [25:0] edge_base_q;
  logic signed [25:0] main_add_i;
  logic signed [25:0] main_add_q;
  logic signed [25:0] edge_add_i;
  logic signed [25:0] edge_add_q;
  logic               result_clk;
  logic               live_operand;   // live flag of the sample in each stage
  logic               live_terms;
  logic               live_product;
  logic               live_acc;
  logic               select_clk;
  logic               operand_clk;
  logic               terms_clk;
  logic               product_clk;
  logic               acc_clk;

  // STAGE CLOCK GATES
  // A stage loads only for a sample of a live column, so an idle lane holds
  // its operands and its multipliers stay still.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live_operand <= 1'b0;
      live_terms <= 1'b0;
      live_product <= 1'b0;
      live_acc <= 1'b0;
    end else begin
      live_operand <= live;
      live_terms <= live_operand;
      live_product <= live_terms;
      live_acc <= live_product;
    end
  end

  smg_clock_gate u_select_gate (
    .clk         (clk),
    .enable      (live),
    .test_enable (test_enable),
    .gated_clk   (select_clk)
  );

  smg_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (live_operand),
    .test_enable (test_enable),
    .gated_clk   (operand_clk)
  );

  smg_clock_gate u_terms_gate (
    .clk         (clk),
    .enable      (live_terms),
    .test_enable (test_enable),
    .gated_clk   (terms_clk)
  );

  smg_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (live_product),
    .test_enable (test_enable),
    .gated_clk   (product_clk)
  );

  smg_clock_gate u_acc_gate (
    .clk         (clk),
    .enable      (live_acc),
    .test_enable (test_enable),
    .gated_clk   (acc_clk)
  );

  // OPERAND
  always_ff @(posedge select_clk) begin
    operand_select <= port_data[20*select +: 20];
  end

  always_ff @(posedge operand_clk) begin
    operand <= operand_select;
  end

  // PRODUCTS
  // Responses are saturated to -511..+511, so every product fits 19 bits and
  // every sum of two fits 20.
  assign x_i = bcast[19:10];
  assign x_q = bcast[9:0];
  assign y_i = operand[19:10];
  assign y_q = operand[9:0];

  always_ff @(posedge terms_clk) begin
    term_ii <= x_i * y_i;
    term_qq <= x_q * y_q;
    term_iq <= x_i * y_q;
    term_qi <= x_q * y_i;
  end

  // The conjugate of the broadcast operand is folded into these signs.
  always_ff @(posedge product_clk) begin
    product_re <= 20'(term_ii) + 20'(term_qq);
    product_im <= 20'(term_iq) - 20'(term_qi);
  end

  // TAGS
  // Each lane keeps its own copy, so the controls of the accumulator loop
  // stay local to the lane.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_valid <= 1'b0;
      acc_first <= 1'b0;
      acc_edge <= 1'b0;
      acc_last <= 1'b0;
      result_load <= 1'b0;
    end else begin
      acc_valid <= tag_valid;
      acc_first <= tag_first;
      acc_edge <= tag_edge;
      acc_last <= tag_last;
      result_load <= acc_last;
    end
  end

  // ACCUMULATORS
  // The first sample of a group restarts both sums, and lag 0 samples from
  // n = 16 on go to the edge sum. Nothing else sits in the loop.
  assign take_main = acc_valid & ~acc_edge;
  assign take_edge = acc_valid & acc_edge;
  assign main_base_i = acc_first ? '0 : main_i;
  assign main_base_q = acc_first ? '0 : main_q;
  assign edge_base_i = acc_first ? '0 : edge_i;
  assign edge_base_q = acc_first ? '0 : edge_q;
  assign main_add_i = take_main ? 26'(product_re) : '0;
  assign main_add_q = take_main ? 26'(product_im) : '0;
  assign edge_add_i = take_edge ? 26'(product_re) : '0;
  assign edge_add_q = take_edge ? 26'(product_im) : '0;

  always_ff @(posedge acc_clk) begin
    main_i <= main_base_i + main_add_i;
    main_q <= main_base_q + main_add_q;
    edge_i <= edge_base_i + edge_add_i;
    edge_q <= edge_base_q + edge_add_q;
  end

  // RESULT REGISTERS
  smg_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (result_load),
    .test_enable (test_enable),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_main <= {main_i, main_q};
    result_edge <= {edge_i, edge_q};
  end

endmodule
