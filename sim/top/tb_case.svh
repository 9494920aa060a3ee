  // CASE FILES
  localparam int MAX_CHANNEL_WORDS = 8 * 2048 * 32;
  localparam int MAX_IQ_WORDS = 64 * 512;
  localparam int MAX_REGISTER_WRITES = 16384;
  localparam int IQ_SLOTS = 5;                      // front-end masks 0, 1, 2, 4, 8
  localparam int IMAGES = 4;                        // the case and up to three others on its capture

  logic [11:0] channels [0:MAX_CHANNEL_WORDS-1];
  logic [31:0] iq_mem [0:IMAGES*IQ_SLOTS*MAX_IQ_WORDS-1];
  int          iq_words_per_line;
  bit          iq_loaded [0:IMAGES*IQ_SLOTS-1];
  logic [15:0] register_address [0:MAX_REGISTER_WRITES-1];
  logic [31:0] register_data [0:MAX_REGISTER_WRITES-1];
  int          register_count = 0;

  // IMAGES
  // Image 0 is the case itself. Images 1 to 3 (+image1=DIR and so on) are cases with the
  // same capture, tables and frame parameters that differ only in APERTURE_CONTROL and
  // APERTURE_MIN, so a test can switch between them with two register writes.
  localparam logic [15:0] REG_APERTURE_CONTROL = 16'h001E;
  localparam logic [15:0] REG_APERTURE_MIN = 16'h001F;

  string       image_dir [0:IMAGES-1];
  bit          image_present [0:IMAGES-1];
  bit          image_aperture_known [0:IMAGES-1];
  logic [31:0] image_aperture_control [0:IMAGES-1];
  logic [31:0] image_aperture_min [0:IMAGES-1];
  int          programmed_image = 0;                // image the aperture registers select

  function automatic int iq_slot(input int mask);
    case (mask)
      0: return 0;
      1: return 1;
      2: return 2;
      4: return 3;
      8: return 4;
      default: return -1;
    endcase
  endfunction

  // With every front end masked no column contributes, so every word is zero.
  localparam int MASK_ALL = 15;

  // Expected IQ word of a line at the decimation of the frame, taken from the
  // case's own decimation by keeping every 2^(d - case) word.
  function automatic logic [31:0] expected_iq(input int image, input int mask, input int line, input int word,
                                              input int frame_decimation);
    int slot;
    int index;
    if (mask == MASK_ALL) return 32'h0;
    slot = image * IQ_SLOTS + iq_slot(mask);
    index = line * iq_words_per_line + word * (1 << (frame_decimation - decimation));
    return iq_mem[slot * MAX_IQ_WORDS + index];
  endfunction

  function automatic bit iq_available(input int image, input int mask, input int frame_decimation);
    int slot;
    if (mask == MASK_ALL) return 1;
    slot = iq_slot(mask);
    if (slot < 0 || image < 0 || image >= IMAGES) return 0;
    if (frame_decimation < decimation) return 0;
    return image_present[image] && iq_loaded[image * IQ_SLOTS + slot];
  endfunction

  function automatic bit file_exists(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) return 0;
    $fclose(fd);
    return 1;
  endfunction

  task automatic read_case_keys(input string path);
    int    fd;
    int    status;
    int    split;
    string text;
    string key;
    string value;
    bit    seen [0:8];
    string names [0:8];
    names = '{"LINES", "DEPTHS", "ANGLES", "CAPTURE_LENGTH", "DECIMATION", "START_OFFSET",
              "ADC_LATENCY", "FRAMES", "SEED"};
    for (int k = 0; k < 9; k++) seen[k] = 0;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      error($sformatf("cannot open %s", path));
      return;
    end
    while (!$feof(fd)) begin
      text = "";
      status = $fgets(text, fd);
      if (status == 0) break;
      while (text.len() > 0 && (text[text.len() - 1] == "\n" || text[text.len() - 1] == "\r"
                                || text[text.len() - 1] == " "))
        text = text.substr(0, text.len() - 2);
      if (text.len() == 0) continue;
      split = -1;
      for (int k = 0; k < text.len(); k++)
        if (split < 0 && text[k] == "=") split = k;
      if (split <= 0 || split == text.len() - 1) begin
        error($sformatf("case.txt: unparsed line '%s'", text));
        continue;
      end
      key = text.substr(0, split - 1);
      value = text.substr(split + 1, text.len() - 1);
      for (int k = 0; k < value.len(); k++)
        if (!(value[k] >= "0" && value[k] <= "9") && !(k == 0 && value[k] == "-"))
          error($sformatf("case.txt: value of %s is not a decimal number: '%s'", key, value));
      if (key == "LINES") begin lines = value.atoi(); seen[0] = 1; end
      else if (key == "DEPTHS") begin depths = value.atoi(); seen[1] = 1; end
      else if (key == "ANGLES") begin angles = value.atoi(); seen[2] = 1; end
      else if (key == "CAPTURE_LENGTH") begin capture_length = value.atoi(); seen[3] = 1; end
      else if (key == "DECIMATION") begin decimation = value.atoi(); seen[4] = 1; end
      else if (key == "START_OFFSET") begin start_offset = value.atoi(); seen[5] = 1; end
      else if (key == "ADC_LATENCY") begin adc_latency = value.atoi(); seen[6] = 1; end
      else if (key == "FRAMES") begin frames = value.atoi(); seen[7] = 1; end
      else if (key == "SEED") begin seed = value.atoi(); seen[8] = 1; end
      else error($sformatf("case.txt: unknown key '%s'", key));
    end
    $fclose(fd);
    for (int k = 0; k < 9; k++)
      if (!seen[k]) error($sformatf("case.txt: %s missing", names[k]));
    if (lines < 1 || lines > 64 || depths < 16 || depths > 512 || depths % 16 != 0 || angles < 1
        || angles > 8 || capture_length < 16 || capture_length > 2048 || capture_length % 2 != 0
        || decimation < 0 || decimation > 3 || start_offset < 0 || adc_latency < 0)
      error("case.txt: a frame parameter is outside the register ranges");
  endtask

  task automatic load_channels(input string path);
    int fd;
    int status;
    int count;
    int expected;
    logic [31:0] value;
    expected = angles * capture_length * 32;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      error($sformatf("cannot open %s", path));
      return;
    end
    count = 0;
    while (1) begin
      status = $fscanf(fd, "%h\n", value);
      if (status != 1) break;
      if (count < MAX_CHANNEL_WORDS) channels[count] = value[11:0];
      if (value > 32'hFFF) error($sformatf("channels.hex line %0d: value wider than 12 bits", count + 1));
      count++;
    end
    if (!$feof(fd)) error($sformatf("channels.hex line %0d: unparsed", count + 1));
    $fclose(fd);
    if (count != expected) error($sformatf("channels.hex holds %0d values, expected %0d", count, expected));
  endtask

  task automatic load_iq(input int slot, input string path);
    int fd;
    int status;
    int count;
    int expected;
    logic [31:0] value;
    expected = lines * iq_words_per_line;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      error($sformatf("cannot open %s", path));
      return;
    end
    count = 0;
    while (1) begin
      status = $fscanf(fd, "%h\n", value);
      if (status != 1) break;
      if (count < MAX_IQ_WORDS) iq_mem[slot * MAX_IQ_WORDS + count] = value;
      count++;
    end
    if (!$feof(fd)) error($sformatf("%s line %0d: unparsed", path, count + 1));
    $fclose(fd);
    if (count != expected) error($sformatf("%s holds %0d words, expected %0d", path, count, expected));
    else iq_loaded[slot] = 1;
  endtask

  task automatic load_registers(input string path);
    int fd;
    int status;
    logic [31:0] address;
    logic [31:0] data;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      error($sformatf("cannot open %s", path));
      return;
    end
    register_count = 0;
    while (1) begin
      status = $fscanf(fd, "%h %h\n", address, data);
      if (status != 2) break;
      if (address > 32'hFFFF) error($sformatf("registers.txt line %0d: address out of range", register_count + 1));
      if (register_count < MAX_REGISTER_WRITES) begin
        register_address[register_count] = address[15:0];
        register_data[register_count] = data;
      end
      register_count++;
    end
    if (!$feof(fd)) error($sformatf("registers.txt line %0d: unparsed", register_count + 1));
    $fclose(fd);
    if (register_count == 0 || register_count > MAX_REGISTER_WRITES)
      error($sformatf("registers.txt holds %0d writes", register_count));
  endtask

  // Aperture registers of image 0 from its own writes; every image must carry both.
  function automatic void note_case_aperture;
    bit control_seen;
    bit minimum_seen;
    control_seen = 0;
    minimum_seen = 0;
    for (int k = 0; k < register_count; k++) begin
      if (register_address[k] == REG_APERTURE_CONTROL) begin
        image_aperture_control[0] = register_data[k];
        control_seen = 1;
      end
      if (register_address[k] == REG_APERTURE_MIN) begin
        image_aperture_min[0] = register_data[k];
        minimum_seen = 1;
      end
    end
    image_aperture_known[0] = control_seen && minimum_seen;
  endfunction

  function automatic string case_keys_text;
    return $sformatf("%0d %0d %0d %0d %0d %0d %0d %0d %0d", lines, depths, angles, capture_length, decimation,
                     start_offset, adc_latency, frames, seed);
  endfunction

  // An image's writes must be those of the case, apart from the two aperture registers.
  task automatic compare_image_registers(input int image, input string path);
    int fd;
    int status;
    int count;
    int differ;
    bit control_seen;
    bit minimum_seen;
    logic [31:0] address;
    logic [31:0] data;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      error($sformatf("cannot open %s", path));
      return;
    end
    count = 0;
    differ = 0;
    control_seen = 0;
    minimum_seen = 0;
    while (1) begin
      status = $fscanf(fd, "%h %h\n", address, data);
      if (status != 2) break;
      if (count >= register_count || address[15:0] !== register_address[count]) differ++;
      else if (address[15:0] == REG_APERTURE_CONTROL) begin
        image_aperture_control[image] = data;
        control_seen = 1;
      end else if (address[15:0] == REG_APERTURE_MIN) begin
        image_aperture_min[image] = data;
        minimum_seen = 1;
      end else if (data !== register_data[count]) differ++;
      count++;
    end
    if (!$feof(fd)) error($sformatf("%s line %0d: unparsed", path, count + 1));
    $fclose(fd);
    if (count != register_count)
      error($sformatf("%s holds %0d writes, the case %0d", path, count, register_count));
    if (differ != 0)
      error($sformatf("%s: %0d writes other than the aperture registers differ from the case", path, differ));
    if (!control_seen || !minimum_seen)
      error($sformatf("%s lacks APERTURE_CONTROL or APERTURE_MIN", path));
    image_aperture_known[image] = control_seen && minimum_seen;
  endtask

  task automatic compare_image_channels(input string path);
    int fd;
    int count;
    int differ;
    logic [31:0] value;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      error($sformatf("cannot open %s", path));
      return;
    end
    count = 0;
    differ = 0;
    while ($fscanf(fd, "%h\n", value) == 1) begin
      if (count >= MAX_CHANNEL_WORDS || value !== {20'h0, channels[count]}) differ++;
      count++;
    end
    if (!$feof(fd)) error($sformatf("%s line %0d: unparsed", path, count + 1));
    $fclose(fd);
    if (count != angles * capture_length * 32 || differ != 0)
      error($sformatf("%s: %0d values, %0d of them differ from the case's capture", path, count, differ));
  endtask

  task automatic load_image(input int image, input string folder);
    int    masks [0:3];
    string keys;
    masks = '{1, 2, 4, 8};
    image_dir[image] = folder;
    keys = case_keys_text();
    read_case_keys({folder, "/case.txt"});
    if (case_keys_text() != keys)
      error($sformatf("image %0d: case.txt (%s) differs from the case (%s)", image, case_keys_text(), keys));
    read_case_keys({case_dir, "/case.txt"});
    compare_image_registers(image, {folder, "/registers.txt"});
    compare_image_channels({folder, "/channels.hex"});
    load_iq(image * IQ_SLOTS, {folder, "/iq.hex"});
    for (int k = 0; k < 4; k++)
      load_iq(image * IQ_SLOTS + k + 1, $sformatf("%s_mask%0d/iq.hex", folder, masks[k]));
    image_present[image] = 1;
    $display("image %0d %s: APERTURE_CONTROL %08h, APERTURE_MIN %0d", image, folder, image_aperture_control[image],
             image_aperture_min[image]);
  endtask

  task automatic load_case;
    int    masks [0:3];
    string folder;
    masks = '{1, 2, 4, 8};
    if (!$value$plusargs("case=%s", case_dir)) begin
      error("no +case=DIR given");
      return;
    end
    if (!$value$plusargs("tests=%s", test_set)) test_set = "ci";
    for (int k = 0; k < IMAGES * IQ_SLOTS; k++) iq_loaded[k] = 0;
    for (int k = 0; k < IMAGES; k++) begin
      image_present[k] = 0;
      image_aperture_known[k] = 0;
    end
    read_case_keys({case_dir, "/case.txt"});
    if (setup_errors != 0) return;
    iq_words_per_line = depths >> decimation;
    load_channels({case_dir, "/channels.hex"});
    load_iq(0, {case_dir, "/iq.hex"});
    for (int k = 0; k < 4; k++)
      load_iq(k + 1, $sformatf("%s_mask%0d/iq.hex", case_dir, masks[k]));
    load_registers({case_dir, "/registers.txt"});
    image_dir[0] = case_dir;
    image_present[0] = 1;
    note_case_aperture();
    $display("case %s: %0d lines x %0d depths, %0d angles, capture %0d, decimation %0d, start offset %0d, latency %0d, %0d register writes",
             case_dir, lines, depths, angles, capture_length, decimation, start_offset, adc_latency,
             register_count);
    for (int image = 1; image < IMAGES; image++)
      if ($value$plusargs($sformatf("image%0d=%%s", image), folder)) load_image(image, folder);
  endtask
