library (eco_cells) {
  cell (AND2x2_ASAP7_75t_R) {
    pin (Y) {
      direction : output;
      function : "(A * B)";
    }
  }
  cell (OR2x2_ASAP7_75t_R) {
    pin (Y) {
      direction : output;
      function : "(A) + (B)";
    }
  }
  cell (BUFx2_ASAP7_75t_R) {
    pin (Y) {
      direction : output;
      function : "A";
    }
  }
}
