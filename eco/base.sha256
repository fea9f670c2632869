# release 1.4 layouts, from sha256sum of build/ in the release 1.4 run of make signoff (commit 16cd526)
0c3260677960177bcdecd16c4ab5993dfadfeee53441293d0821b45ff1878220  build/scaler_partition/final.gds
84737b45dafcee57907eef55bc8a8d6d4f09937331a884756c0f8890c4800451  build/scaler_partition/final.def
3c5cb472978fdf59addede8fb45d328cafd81de85ef357a5a1ca66fe4238772a  build/scaler_partition/final.v
62c21b241d2bb3a775fcf9110e570e2ddf9abdb3d801fa264c3f64005dd6c798  build/shelduck_scl/final.gds
5c75a10dbaa98f1c6a66d6007950c16ea4fdc213eb7677b567815f28da224c01  build/shelduck_scl/final.def
091d5710372f7314982ccb61d68cd6a828238392c2755dd02ea7024b6ce3af5f  build/shelduck_scl/final.v
