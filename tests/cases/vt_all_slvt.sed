# every regular-threshold cell of the slice swapped to its SLVT twin
s/_ASAP7_75t_R\b/_ASAP7_75t_SL/g
