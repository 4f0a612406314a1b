module search_cells_tb;

  localparam int WORDS          = 64;
  localparam int RANDOM_DOUBLES = 32;
  localparam int FULL_DOUBLES   = 2;
  localparam int TRIPLES        = 256;
  localparam int SWEEP_WORDS    = 16;
  localparam int MUX_RANDOM     = 64;
  localparam int SHOWN          = 10;

  localparam int PAIRS    = 137 * 136 / 2;
  localparam int REAL     = WORDS * (1 + 137 + RANDOM_DOUBLES) + FULL_DOUBLES * PAIRS + TRIPLES;
  localparam int EXPECTED = 4 + 3 * REAL + SWEEP_WORDS * 512 + MUX_RANDOM * (4 + 8) + 2 * (16 + 64);

  search_pkg::syndrome_t check;
  logic [136:0]          word;
  skn_pkg::decoded_t     fixed;
  logic [3:0]            data4;
  logic [1:0]            select4;
  logic                  out4;
  logic [7:0]            data8;
  logic [2:0]            select8;
  logic                  out8;

  search_correct correct (.word(word), .check(check), .fixed(fixed));
  search_mux4 mux4 (.data(data4), .select(select4), .out(out4));
  search_mux8 mux8 (.data(data8), .select(select8), .out(out8));

  int checks = 0;
  int errors = 0;
  int correct_errors = 0;
  int cross_errors = 0;
  int mux_errors = 0;

  // xorshift, for the same stimulus on every run
  logic [63:0] state = 64'h9E37_79B9_7F4A_7C15;

  function automatic logic [31:0] draw();
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state[63:32];
  endfunction

  function automatic logic [127:0] draw_data();
    return {draw(), draw(), draw(), draw()};
  endfunction

  // code positions of the data bits, the integers from 3 up that are not powers of two
  logic [7:0] position [128];

  initial begin
    int next;
    next = 3;
    for (int j = 0; j < 128; j++) begin
      while ((next & (next - 1)) == 0)
        next++;
      position[j] = 8'(next);
      next++;
    end
  end

  function automatic logic [136:0] reference_encode(input logic [127:0] data);
    logic [8:0] check_bits;
    check_bits = '0;
    for (int j = 0; j < 128; j++)
      if (data[j])
        check_bits[7:0] ^= position[j];
    check_bits[8] = ^data ^ ^check_bits[7:0];
    return {check_bits, data};
  endfunction

  // {p, s}
  function automatic logic [8:0] reference_syndrome(input logic [136:0] received);
    logic [7:0] recomputed;
    recomputed = '0;
    for (int j = 0; j < 128; j++)
      if (received[j])
        recomputed ^= position[j];
    return {^received, recomputed ^ received[135:128]};
  endfunction

  // {data, corrected, uncorrectable}; data passes through unchanged when nothing is corrected
  function automatic logic [129:0] reference_decode(input logic [136:0] received, input logic parity,
                                                    input logic [7:0] syndrome);
    logic [127:0] data;
    data = received[127:0];
    if (!parity && syndrome == 0)
      return {data, 2'b00};
    if (!parity || syndrome > 8'd136)
      return {data, 2'b01};
    for (int j = 0; j < 128; j++)
      if (position[j] == syndrome)
        data[j] = !data[j];
    return {data, 2'b10};
  endfunction

  task automatic fail_correct(input string what, input logic [136:0] received, input logic [129:0] wanted);
    errors++;
    correct_errors++;
    if (correct_errors <= SHOWN)
      $display("FAIL search_correct %s: word %h p %b s %0d gives data %h c %b u %b, expected %h c %b u %b",
               what, received, check.parity, check.syndrome, fixed.data, fixed.corrected,
               fixed.uncorrectable, wanted[129:2], wanted[1], wanted[0]);
  endtask

  // the module gets the reference syndrome; the result is held against the intended outcome,
  // and the reference syndrome and the result against the package functions
  task automatic check_word(input string what, input logic [136:0] received, input logic [127:0] data,
                            input logic corrected, input logic uncorrectable);
    logic [8:0]            syndrome;
    search_pkg::syndrome_t package_syndrome;
    skn_pkg::decoded_t     package_result;

    syndrome = reference_syndrome(received);
    word = received;
    check.parity = syndrome[8];
    check.syndrome = syndrome[7:0];
    #1;

    checks++;
    if (fixed.data !== data || fixed.corrected !== corrected || fixed.uncorrectable !== uncorrectable)
      fail_correct(what, received, {data, corrected, uncorrectable});

    checks++;
    package_syndrome = search_pkg::syndrome_of(received);
    if (package_syndrome.parity !== syndrome[8] || package_syndrome.syndrome !== syndrome[7:0]) begin
      errors++;
      cross_errors++;
      if (cross_errors <= SHOWN)
        $display("FAIL syndrome_of %s: word %h gives p %b s %0d, reference p %b s %0d", what, received,
                 package_syndrome.parity, package_syndrome.syndrome, syndrome[8], syndrome[7:0]);
    end

    checks++;
    package_result = skn_pkg::secded_decode(received);
    if (package_result !== fixed) begin
      errors++;
      cross_errors++;
      if (cross_errors <= SHOWN)
        $display("FAIL secded_decode %s: word %h gives %h, module %h", what, received, package_result, fixed);
    end
  endtask

  task automatic check_syndrome(input logic [136:0] received, input logic parity, input logic [7:0] syndrome);
    logic [129:0] wanted;
    wanted = reference_decode(received, parity, syndrome);
    word = received;
    check.parity = parity;
    check.syndrome = syndrome;
    #1;
    checks++;
    if (fixed.data !== wanted[129:2] || fixed.corrected !== wanted[1] || fixed.uncorrectable !== wanted[0])
      fail_correct("sweep", received, wanted);
  endtask

  task automatic check_mux4(input logic [3:0] data, input logic [1:0] select);
    data4 = data;
    select4 = select;
    #1;
    checks++;
    if (out4 !== data[select]) begin
      errors++;
      mux_errors++;
      if (mux_errors <= SHOWN)
        $display("FAIL search_mux4: data %b select %0d gives %b", data, select, out4);
    end
  endtask

  task automatic check_mux8(input logic [7:0] data, input logic [2:0] select);
    data8 = data;
    select8 = select;
    #1;
    checks++;
    if (out8 !== data[select]) begin
      errors++;
      mux_errors++;
      if (mux_errors <= SHOWN)
        $display("FAIL search_mux8: data %b select %0d gives %b", data, select, out8);
    end
  endtask

  initial begin
    logic [127:0] data;
    logic [136:0] code;
    logic [136:0] received;
    logic [8:0]   syndrome;
    int           a;
    int           b;
    int           c;
    int           tries;

    #1;

    // positions named in the code definition
    checks += 4;
    if (position[0] != 3 || position[1] != 5 || position[2] != 6 || position[127] != 136) begin
      errors++;
      $display("FAIL reference positions %0d %0d %0d %0d", position[0], position[1], position[2],
               position[127]);
    end

    // clean words and every single-bit error
    for (int n = 0; n < WORDS; n++) begin
      case (n)
        0:       data = '0;
        1:       data = '1;
        2:       data = {32{4'h5}};
        3:       data = {32{4'hA}};
        default: data = draw_data();
      endcase
      code = reference_encode(data);
      check_word("clean", code, data, 1'b0, 1'b0);
      for (int i = 0; i < 137; i++) begin
        received = code;
        received[i] = !received[i];
        check_word($sformatf("bit %0d", i), received, data, 1'b1, 1'b0);
      end
    end

    // double-bit errors, every pair in the first words and random pairs after
    for (int n = 0; n < FULL_DOUBLES; n++) begin
      data = n == 0 ? '0 : draw_data();
      code = reference_encode(data);
      for (a = 0; a < 137; a++)
        for (b = a + 1; b < 137; b++) begin
          received = code;
          received[a] = !received[a];
          received[b] = !received[b];
          check_word($sformatf("bits %0d %0d", a, b), received, received[127:0], 1'b0, 1'b1);
        end
    end
    for (int n = 0; n < WORDS; n++) begin
      code = reference_encode(draw_data());
      for (int k = 0; k < RANDOM_DOUBLES; k++) begin
        a = draw() % 137;
        b = draw() % 136;
        if (b >= a)
          b++;
        received = code;
        received[a] = !received[a];
        received[b] = !received[b];
        check_word($sformatf("bits %0d %0d", a, b), received, received[127:0], 1'b0, 1'b1);
      end
    end

    // triple-bit errors whose syndrome points past position 136
    for (int n = 0; n < TRIPLES; n++) begin
      code = reference_encode(draw_data());
      tries = 0;
      do begin
        a = draw() % 137;
        b = draw() % 137;
        c = draw() % 137;
        received = code;
        received[a] = !received[a];
        received[b] = !received[b];
        received[c] = !received[c];
        syndrome = reference_syndrome(received);
        tries++;
      end while ((a == b || b == c || a == c || syndrome[7:0] <= 8'd136) && tries < 1000);
      if (tries == 1000) begin
        errors++;
        $display("FAIL no triple error past position 136 in 1000 draws");
      end
      check_word($sformatf("bits %0d %0d %0d", a, b, c), received, received[127:0], 1'b0, 1'b1);
    end

    // every parity and syndrome on arbitrary words
    for (int n = 0; n < SWEEP_WORDS; n++) begin
      received = 137'({draw(), draw(), draw(), draw(), draw()});
      for (int v = 0; v < 512; v++)
        check_syndrome(received, v[8], v[7:0]);
    end

    // muxes, random data at every select, then a walking one and a walking zero
    for (int n = 0; n < MUX_RANDOM; n++) begin
      data = draw_data();
      for (int s = 0; s < 4; s++)
        check_mux4(data[3:0], 2'(s));
      for (int s = 0; s < 8; s++)
        check_mux8(data[15:8], 3'(s));
    end
    for (int i = 0; i < 4; i++)
      for (int s = 0; s < 4; s++) begin
        check_mux4(4'b1 << i, 2'(s));
        check_mux4(~(4'b1 << i), 2'(s));
      end
    for (int i = 0; i < 8; i++)
      for (int s = 0; s < 8; s++) begin
        check_mux8(8'b1 << i, 3'(s));
        check_mux8(~(8'b1 << i), 3'(s));
      end

    $display("search_cells: %0d checks of %0d, %0d errors (search_correct %0d, package %0d, mux %0d)",
             checks, EXPECTED, errors, correct_errors, cross_errors, mux_errors);
    if (checks != EXPECTED)
      $display("FAIL search_cells: %0d checks run, %0d expected", checks, EXPECTED);
    if (errors != 0 || checks != EXPECTED)
      $fatal(1, "FAIL search_cells");
    $display("PASS search_cells");
    $finish;
  end

endmodule
