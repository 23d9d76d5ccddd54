# the slice's result valid pin taken out of its abstract
/^  PIN res_valid$/,/^  END res_valid$/d
