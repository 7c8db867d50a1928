.. Written by flow/pin_table.py from the pin plan; edit the plan, not this file.

.. table:: Notch east edge, going north from the inner corner

   =====  ================  =======  ====================  ======
   order  pin               y (um)   from the corner (um)  layer
   =====  ================  =======  ====================  ======
   1      ``in_sample[9]``  1019.34  59.22                 Metal3
   2      ``in_sample[8]``  1023.96  63.84                 Metal3
   3      ``in_sample[7]``  1029.00  68.88                 Metal3
   4      ``in_sample[6]``  1033.62  73.50                 Metal3
   5      ``in_sample[5]``  1038.66  78.54                 Metal3
   6      ``in_sample[4]``  1043.28  83.16                 Metal3
   7      ``in_sample[3]``  1048.32  88.20                 Metal3
   8      ``in_sample[2]``  1052.94  92.82                 Metal3
   9      ``in_sample[1]``  1057.56  97.44                 Metal3
   10     ``in_sample[0]``  1062.60  102.48                Metal3
   11     ``in_valid``      1067.22  107.10                Metal3
   12     ``core_clk``      1072.26  112.14                Metal3
   13     ``core_rst_n``    1076.88  116.76                Metal3
   =====  ================  =======  ====================  ======

.. table:: Notch south edge, going west from the inner corner

   =====  ===============  ======  ====================  ======
   order  pin              x (um)  from the corner (um)  layer
   =====  ===============  ======  ====================  ======
   1      ``te_data[0]``   472.80  58.08                 Metal2
   2      ``te_data[1]``   468.00  62.88                 Metal2
   3      ``te_data[2]``   463.20  67.68                 Metal2
   4      ``te_data[3]``   458.40  72.48                 Metal2
   5      ``te_data[4]``   453.60  77.28                 Metal2
   6      ``te_data[5]``   448.80  82.08                 Metal2
   7      ``te_data[6]``   444.00  86.88                 Metal2
   8      ``te_data[7]``   439.20  91.68                 Metal2
   9      ``te_data[8]``   434.40  96.48                 Metal2
   10     ``te_data[9]``   429.60  101.28                Metal2
   11     ``te_data[10]``  424.80  106.08                Metal2
   12     ``te_data[11]``  420.00  110.88                Metal2
   13     ``te_valid``     415.20  115.68                Metal2
   =====  ===============  ======  ====================  ======
