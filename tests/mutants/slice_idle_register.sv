  logic idle;
