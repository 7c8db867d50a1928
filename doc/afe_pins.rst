.. Written by flow/pin_table.py from the pin plan; edit the plan, not this file.

.. table:: Notch east edge, going north from the inner corner

   =====  ================  ======  ====================  ======
   order  pin               y (um)  from the corner (um)  layer
   =====  ================  ======  ====================  ======
   1      ``in_sample[9]``  864.36  59.22                 Metal3
   2      ``in_sample[8]``  868.98  63.84                 Metal3
   3      ``in_sample[7]``  874.02  68.88                 Metal3
   4      ``in_sample[6]``  878.64  73.50                 Metal3
   5      ``in_sample[5]``  883.68  78.54                 Metal3
   6      ``in_sample[4]``  888.30  83.16                 Metal3
   7      ``in_sample[3]``  893.34  88.20                 Metal3
   8      ``in_sample[2]``  897.96  92.82                 Metal3
   9      ``in_sample[1]``  902.58  97.44                 Metal3
   10     ``in_sample[0]``  907.62  102.48                Metal3
   11     ``in_valid``      912.24  107.10                Metal3
   12     ``core_clk``      917.28  112.14                Metal3
   13     ``core_rst_n``    921.90  116.76                Metal3
   =====  ================  ======  ====================  ======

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
