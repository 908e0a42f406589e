// Reference model case files
module osd_tb_cases
  import osd_tb_pkg::*;
();

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_BEATS = 65536;
  localparam int MAX_LABELS = 256;
  localparam int MAX_LINES = 8192;
  localparam int MAX_IMAGE_WORDS = 65536;
  localparam int MAX_BOX_LINES = 64 * BOXES;
  localparam int MAX_VECTORS = 16384;

  localparam string CASE_DIR = "tests/cases/";

  logic [71:0] beats [MAX_BEATS];
  logic [127:0] label_index [MAX_LABELS];
  logic [15:0] lines [MAX_LINES];
  logic [63:0] images [MAX_IMAGE_WORDS];
  logic [31:0] image_index [MAX_LABELS];
  logic [127:0] compose_boxes [MAX_BOX_LINES];
  logic [191:0] compose_vectors [MAX_VECTORS];

  int label_count = 0;
  int box_set_count = 0;
  int vector_count = 0;
  int errors = 0;

  function automatic void complain(input string message);
    errors++;
    $display("ERROR: case files: %s", message);
  endfunction

  function automatic bit readable(input string name);
    int handle;
    handle = $fopen({CASE_DIR, name}, "r");
    if (handle == 0) begin
      complain($sformatf("cannot open %s%s", CASE_DIR, name));
      return 0;
    end
    $fclose(handle);
    return 1;
  endfunction

  // label index fields
  function automatic int first_beat(input int label);
    return int'(label_index[label][127:112]);
  endfunction

  function automatic int beat_count(input int label);
    return int'(label_index[label][111:96]);
  endfunction

  function automatic int box_of(input int label);
    return int'(label_index[label][95:88]);
  endfunction

  function automatic int lines_of(input int label);
    return int'(label_index[label][87:80]);
  endfunction

  function automatic longint cycle_bound(input int label);
    return longint'(label_index[label][79:48]);
  endfunction

  function automatic int max_live(input int label);
    return int'(label_index[label][47:40]);
  endfunction

  function automatic int dropped(input int label);
    return int'(label_index[label][39:32]);
  endfunction

  function automatic int first_line(input int label);
    return int'(label_index[label][31:16]);
  endfunction

  function automatic logic [15:0] flags(input int label);
    return label_index[label][15:0];
  endfunction

  function automatic logic [71:0] beat(input int label, input int index);
    return beats[first_beat(label) + index];
  endfunction

  function automatic logic [63:0] image_word(input int label, input int index);
    return images[int'(image_index[label]) + index];
  endfunction

  function automatic int line_live(input int label, input int line);
    return int'(lines[first_line(label) + line][15:8]);
  endfunction

  function automatic logic [127:0] box_set_line(input int set, input int box);
    return compose_boxes[18 * set + box];
  endfunction

  // load and check the files against each other
  task automatic load();
    bit present;
    longint sum;
    logic [71:0] word;
    present = 1;
    foreach (beats[i]) beats[i] = '1;
    foreach (label_index[i]) label_index[i] = '1;
    foreach (lines[i]) lines[i] = '1;
    foreach (images[i]) images[i] = '1;
    foreach (image_index[i]) image_index[i] = '1;
    foreach (compose_boxes[i]) compose_boxes[i] = '1;
    foreach (compose_vectors[i]) compose_vectors[i] = '1;

    present &= readable("labels.hex");
    present &= readable("labels_index.hex");
    present &= readable("lines.hex");
    present &= readable("images.hex");
    present &= readable("images_index.hex");
    present &= readable("compose_boxes.hex");
    present &= readable("compose_vectors.hex");
    if (!present)
      return;

    $readmemh({CASE_DIR, "labels.hex"}, beats);
    $readmemh({CASE_DIR, "labels_index.hex"}, label_index);
    $readmemh({CASE_DIR, "lines.hex"}, lines);
    $readmemh({CASE_DIR, "images.hex"}, images);
    $readmemh({CASE_DIR, "images_index.hex"}, image_index);
    $readmemh({CASE_DIR, "compose_boxes.hex"}, compose_boxes);
    $readmemh({CASE_DIR, "compose_vectors.hex"}, compose_vectors);

    while (label_count < MAX_LABELS && label_index[label_count] !== '1)
      label_count++;
    while (box_set_count < MAX_BOX_LINES / 18 && compose_boxes[18 * box_set_count] !== '1)
      box_set_count++;
    while (vector_count < MAX_VECTORS && compose_vectors[vector_count] !== '1)
      vector_count++;
    if (label_count == 0)
      complain("no labels");
    if (vector_count == 0 || box_set_count == 0)
      complain("no compositor vectors");
    if (image_index[label_count] !== '1)
      complain("images_index.hex does not end with the label count");

    // every beat names the label's box, and the line counts give the bound
    for (int label = 0; label < label_count; label++) begin
      if (box_of(label) >= BOXES || lines_of(label) != box_lines(box_of(label)))
        complain($sformatf("label %0d: box %0d with %0d lines", label, box_of(label), lines_of(label)));
      for (int index = 0; index < beat_count(label); index++) begin
        word = beat(label, index);
        if (int'(word[68:64]) != box_of(label) || word[71] !== 1'b0)
          complain($sformatf("label %0d beat %0d: tdest differs from the box", label, index));
      end
      word = beat(label, 0);
      if (beat_count(label) == 0 || word[70] !== 1'b1)
        complain($sformatf("label %0d does not begin with tuser", label));
      sum = 0;
      for (int line = 0; line < lines_of(label); line++)
        sum += 2 * line_live(label, line) + 128;
      if (sum != cycle_bound(label))
        complain($sformatf("label %0d: bound %0d, lines give %0d", label, cycle_bound(label), sum));
    end
  endtask

endmodule
