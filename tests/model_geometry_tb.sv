module model_geometry_tb;

  import ddbp_pkg::*;
  import ddbp_model_pkg::*;

  typedef logic signed [127:0] wide_t;

  localparam wide_t LSB = wide_t'(1) <<< 16;          // one Q8.8 LSB in units of 2^-24
  localparam wide_t CEILING = wide_t'(65535) <<< 16;  // 65535/256 cells

  int headers_passed = 0;
  int headers_failed = 0;
  int boundaries_checked = 0;
  int worst_error = 0;
  int reported = 0;

  // EXACT POSITION

  // u0 + r*du_row + k*(du_col + r*dstep), in units of 2^-24, clamped
  function automatic wide_t exact_position(int u0, int du_row, int du_col, int dstep, int row, int k);
    wide_t value;
    value = (wide_t'(u0) + wide_t'(row) * wide_t'(du_row)) * 256 +
            wide_t'(k) * (wide_t'(du_col) * 256 + wide_t'(row) * wide_t'(dstep));
    if (value < 0)
      value = 0;
    if (value > CEILING)
      value = CEILING;
    return value;
  endfunction

  // ONE HEADER

  function automatic void check_header(int u0, int du_row, int du_col, int dstep);
    row_walk walk;
    bit header_ok;
    bit reverse_first;
    wide_t error;
    int unsigned model_position;

    header_ok = 1;
    walk = new();
    for (int row = 0; row < ROWS; row++) begin
      walk.compute(u0, du_row, du_col, dstep, row);
      if (row == 0)
        reverse_first = walk.reverse;

      // widths of the geo_ bus and the range of inv
      if (walk.reverse != reverse_first ||
          walk.start < -(64'sd1 <<< 30) || walk.start >= (64'sd1 <<< 30) ||
          walk.step < STEP_MIN || walk.step >= STEP_LIMIT ||
          walk.inv < (64'sd1 <<< 13) || walk.inv > (64'sd1 <<< 23)) begin
        header_ok = 0;
        if (reported < 10)
          $display("geometry: row %0d of header %h %h %h %h leaves the bus range (start %0d step %0d inv %0d reverse %0d)",
                   row, u0, du_row, du_col, dstep, walk.start, walk.step, walk.inv, walk.reverse);
        reported++;
      end

      for (int k = 0; k <= VOXELS; k++) begin
        model_position = walk.bound[walk.reverse ? VOXELS - k : k];
        error = wide_t'(model_position) * LSB - exact_position(u0, du_row, du_col, dstep, row, k);
        if (error < 0)
          error = -error;
        if (error > LSB) begin
          header_ok = 0;
          if (reported < 10)
            $display("geometry: header %h %h %h %h row %0d boundary %0d is %0d, off by %0d/65536 LSB",
                     u0, du_row, du_col, dstep, row, k, model_position, int'(error));
          reported++;
        end
        if (int'(error) > worst_error)
          worst_error = int'(error);
        boundaries_checked++;
      end
    end

    if (header_ok)
      headers_passed++;
    else
      headers_failed++;
  endfunction

  // HEADER CHOICE

  function automatic int random_range(longint low, longint high);
    longint unsigned draw;
    draw = {$urandom, $urandom};
    return int'(low + longint'(draw % longint'(high - low)));
  endfunction

  // Returns du_col and dstep that give the two end steps, with random
  // fraction bits in dstep below the Q16.16 point.
  function automatic void steps_to_header(longint step_first, longint step_last,
                                          output int du_col, output int dstep);
    longint delta;
    delta = ((step_last - step_first) * 256) / (ROWS - 1);
    du_col = int'(step_first);
    dstep = int'(delta + longint'($urandom_range(0, 255)) - 128);
  endfunction

  function automatic longint random_step(bit negative);
    longint magnitude;
    case ($urandom_range(0, 3))
      0: magnitude = $urandom_range(1024, 4096);
      1: magnitude = $urandom_range(1048575 - 4096, 1048575);
      default: magnitude = $urandom_range(1024, 1048575);
    endcase
    return negative ? -magnitude : magnitude;
  endfunction

  function automatic void try_header(int u0, int du_row, int du_col, int dstep);
    if (header_legal(u0, du_row, du_col, dstep))
      check_header(u0, du_row, du_col, dstep);
  endfunction

  // HAND CASES

  int hand_failed = 0;

  function automatic void expect_voxel(string name, int value, int want);
    if (value != want) begin
      hand_failed++;
      $display("geometry: %s is %0d, worked by hand as %0d", name, value, want);
    end
  endfunction

  function automatic view hand_view(int u0, int du_col, int width, int value, bit ramp);
    view v;
    v = new();
    v.set_header(1, 1, 1, CELLS * width, u0, 0, du_col, 0);
    for (int i = 0; i < CELLS; i++)
      v.set_cell(i, i * width, ramp ? i : value);
    return v;
  endfunction

  function automatic void hand_cases();
    patch_model image;
    bit [63:0] beat;
    image = new();

    // voxels of one cell over cells of one cell: c = s in Q16.8
    image.apply(hand_view(0, 65536, 256, 0, 1));
    for (int j = 0; j < VOXELS; j++)
      expect_voxel($sformatf("unit voxel %0d", j), image.voxel[5][j], 256 * j);

    // half-cell voxels, two to a cell
    image.open = 0;
    image.apply(hand_view(0, 32768, 256, 0, 1));
    for (int j = 0; j < VOXELS; j++)
      expect_voxel($sformatf("half voxel %0d", j), image.voxel[9][j], 256 * (j / 2));

    // reversed row: walk voxel j is bank voxel 127 - j
    image.open = 0;
    image.apply(hand_view(VOXELS * 65536, -65536, 256, 0, 1));
    for (int v = 0; v < VOXELS; v++)
      expect_voxel($sformatf("reversed voxel %0d", v), image.voxel[63][v], 256 * (127 - v));

    // voxels of 1.5 cells: inv = 87381, f = 21845 and 10923, c = 17066 + 8534
    image.open = 0;
    image.apply(hand_view(0, 98304, 256, 100, 0));
    expect_voxel("wide voxel 0", image.voxel[0][0], 25600);
    expect_voxel("wide voxel 1", image.voxel[0][1], 25600);

    // floor of a negative contribution: (-32768 + 64) / 128 rounds down to -256
    image.open = 0;
    image.apply(hand_view(0, 65536, 256, -1, 0));
    expect_voxel("negative voxel", image.voxel[3][17], -256);

    // an open patch adds and saturates
    image.voxel[2][1] = 32'sh7fffff00;
    image.voxel[2][2] = 32'sh80000010;
    image.apply(hand_view(0, 65536, 256, 0, 1));
    expect_voxel("sum in an open patch", image.voxel[2][3], -256 + 3 * 256);
    expect_voxel("saturated high", image.voxel[2][1], 32'sh7fffffff);
    image.apply(hand_view(0, 65536, 256, -32768, 0));
    expect_voxel("saturated low", image.voxel[2][2], 32'sh80000000);

    // drain order: beat j of a row holds voxels 2j and 2j + 1
    image.voxel[1][6] = 32'h11111111;
    image.voxel[1][7] = 32'h22222222;
    beat = image.drain_beat(ROW_BEATS + 3);
    expect_voxel("drain beat low half", int'(beat[31:0]), 32'h11111111);
    expect_voxel("drain beat high half", int'(beat[63:32]), 32'h22222222);
  endfunction

  int seed = 1;
  int count = 600;
  int u0;
  int du_row;
  int du_col;
  int dstep;
  bit negative;
  longint corner_steps[4] = '{1024, 1025, 1048574, 1048575};
  longint corner_u0[3] = '{-(64'sd1 <<< 28), (64'sd1 <<< 28) - 1, 0};
  longint corner_du_row[3] = '{-(64'sd1 <<< 22), (64'sd1 <<< 22) - 1, 0};

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("count=%d", count));
    void'($value$plusargs("break=%d", rounding_break));
    void'($urandom(seed));

    hand_cases();

    // CORNERS
    foreach (corner_u0[a])
      foreach (corner_du_row[b])
        foreach (corner_steps[c])
          foreach (corner_steps[d])
            for (int sign = 0; sign < 2; sign++) begin
              steps_to_header(sign ? -corner_steps[c] : corner_steps[c],
                              sign ? -corner_steps[d] : corner_steps[d], du_col, dstep);
              try_header(int'(corner_u0[a]), int'(corner_du_row[b]), du_col, dstep);
            end

    // RANDOM
    for (int n = 0; n < count; n++) begin
      negative = $urandom_range(0, 1);
      u0 = random_range(-(64'sd1 <<< 28), 64'sd1 <<< 28);
      du_row = random_range(-(64'sd1 <<< 22), 64'sd1 <<< 22);
      steps_to_header(random_step(negative), random_step(negative), du_col, dstep);
      try_header(u0, du_row, du_col, dstep);
    end

    $display("geometry: %0d boundaries in %0d headers, worst error %0d/65536 LSB",
             boundaries_checked, headers_passed + headers_failed, worst_error);
    $display("geometry: %0d hand cases failed", hand_failed);
    $display("model_geometry: %0d passed, %0d failed", headers_passed, headers_failed + hand_failed);
    if (headers_failed != 0 || hand_failed != 0 || headers_passed < count / 2)
      $fatal(1, "model_geometry: the model disagrees with exact arithmetic");
    $finish;
  end

endmodule
