package bench_faults;
    string place = "";
    bit level = 0;
    int serial = 0;
    int planted = 0;
endpackage
