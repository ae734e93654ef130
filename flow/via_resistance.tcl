# Via resistance for extraction
# The technology LEF gives the cut layers no resistance, and the extraction
# rules carry none either, so vias would extract as shorts. Each cut layer
# takes the platform's value (setRC.tcl, in kilohms there); V9 takes V8's.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
