// The model against worked examples, one a line in the file named by +cases
module crq_model_check;

  import crq_model_pkg::*;

  string path;
  string line;
  string kind;
  int file;
  int failures;
  int cases;

  task automatic level_case(string text);
    int depth;
    int old_level;
    int expected;
    logic [1:0] result;
    void'($sscanf(text, "level %d %d %d", depth, old_level, expected));
    result = next_level(20'(depth), 2'(old_level), DEFAULT_UP, DEFAULT_DOWN);
    if (result != expected) begin
      $display("FAIL depth %0d from level %0d gives %0d, expected %0d", depth, old_level, result, expected);
      failures++;
    end
  endtask

  // codes Q1 Q2 ... = BITS, the codes from bit 479 down with spaces left out
  task automatic codes_case(string text);
    int queues [$];
    int value;
    int position;
    string bits;
    string word;
    logic [511:0] encoded;
    position = 6;
    while (position < text.len() && text[position] != "=") begin
      word = "";
      while (position < text.len() && text[position] != " " && text[position] != "=") begin
        word = {word, string'(text[position])};
        position++;
      end
      if (word != "") queues.push_back(word.atoi());
      if (text[position] == " ") position++;
    end
    bits = "";
    for (int i = position + 1; i < text.len(); i++) if (text[i] == "0" || text[i] == "1") bits = {bits, string'(text[i])};
    encoded = encode_cell(2'd1, queues, 3'd0, 6'd0);
    for (int i = 0; i < bits.len(); i++) begin
      if (encoded[CODE_BITS - 1 - i] != (bits[i] == "1")) begin
        $display("FAIL codes of %p differ from %s at bit %0d", queues, bits, i);
        failures++;
        return;
      end
    end
    if (encoded[509:503] != queues.size() || encoded[502:489] != queues[0]) begin
      $display("FAIL header of %p", queues);
      failures++;
    end
  endtask

  task automatic address_case(string text);
    int profile;
    int boundary;
    int direction;
    int expected;
    void'($sscanf(text, "address %d %d %d %h", profile, boundary, direction, expected));
    if (threshold_address(profile, boundary, direction) != expected) begin
      $display("FAIL threshold address of profile %0d boundary %0d direction %0d", profile, boundary, direction);
      failures++;
    end
  endtask

  // b0run pass|fail ENTRY ..., the entries in the order listed, each LEVEL@EDGE for a mark written on EDGE,
  // LEVEL@EDGExCOUNT for COUNT marks written on consecutive edges, or LEVEL@? for a mark not known
  task automatic run_case(string text);
    crq_model model;
    string words [$];
    string word;
    string expected;
    string fault;
    int level;
    int written;
    int count;
    int at;
    int times;
    model = new();
    model.revision_b0 = 1;
    word = "";
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text[i] == " ") begin
        if (word != "") words.push_back(word);
        word = "";
      end else begin
        word = {word, string'(text[i])};
      end
    end
    expected = words[1];
    fault = "";
    for (int i = 2; i < words.size() && fault == ""; i++) begin
      level = words[i].substr(0, 0).atoi();
      at = 2;
      written = -1;
      count = 1;
      if (words[i][at] != "?") written = words[i].substr(at, words[i].len() - 1).atoi();
      for (int k = at; k < words[i].len(); k++) begin
        if (words[i][k] == "x") count = words[i].substr(k + 1, words[i].len() - 1).atoi();
      end
      times = 0;
      while (times < count && fault == "") begin
        fault = model.level0_listing(1000 + i, 2'(level), written < 0 ? -1 : written + times);
        times++;
      end
    end
    if ((fault == "") != (expected == "pass")) begin
      $display("FAIL %s gives %s", text, fault == "" ? "pass" : fault);
      failures++;
    end
  endtask

  // marks: one level change is listed once, a second listing with no new mark is refused
  task automatic mark_rules();
    crq_model model;
    model = new();
    model.core_ready(0);
    void'(model.update(300, 20'd2000, 100, 0));
    if (model.listing(300, 2'd2, 120, 0) != "") failures++;
    if (model.listing(300, 2'd2, 400, 0) == "") begin
      $display("FAIL a second listing without a mark was taken");
      failures++;
    end
    void'(model.update(301, 20'd2000, 500, 0));
    void'(model.update(301, 20'd5, 501, 0));
    if (model.listing(301, 2'd2, 520, 0) != "") failures++;
    if (model.listing(301, 2'd1, 530, 0) != "") failures++;
    if (model.listing(301, 2'd2, 900, 0) == "") begin
      $display("FAIL a withdrawn mark was listed after its window");
      failures++;
    end
    cases += 5;
  endtask

  initial begin
    failures = 0;
    cases = 0;
    if (!$value$plusargs("cases=%s", path)) path = "tests/cases/model_examples.txt";
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL cannot read %s", path);
      $fatal(1);
    end
    while ($fgets(line, file)) begin
      if (line.len() > 0 && line[line.len() - 1] == "\n") line = line.substr(0, line.len() - 2);
      if (line.len() == 0 || line[0] == "#") continue;
      void'($sscanf(line, "%s", kind));
      cases++;
      case (kind)
        "level": level_case(line);
        "codes": codes_case(line);
        "address": address_case(line);
        "b0run": run_case(line);
        default: begin
          $display("FAIL unknown line: %s", line);
          failures++;
        end
      endcase
    end
    $fclose(file);
    mark_rules();
    $display("%0d cases, %0d failed", cases, failures);
    if (failures != 0) $fatal(1, "MODEL FAIL");
    $display("MODEL PASS");
    $finish;
  end

endmodule
