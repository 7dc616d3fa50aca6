First detailed route
====================

The first detailed route ran on the globally routed database of commit
45c77da (``make route``, eight threads, signals on M2 to M7). Global
route had no overflow and used 25% of M2 and 27% of M3. The router's
marker count after each pass, with the time that the pass took:

=====  =======  ========  =====  =======  ========
pass   markers  minutes   pass   markers  minutes
=====  =======  ========  =====  =======  ========
0      12,067   12        4      235      12
1      2,211    17        5      177      13
2      1,794    13        6      133      11
3      458      15
=====  =======  ========  =====  =======  ========

After the initial pass, most markers were on M2 (3,417 end-of-line
keep-out, 1,226 shorts, 885 spacing), where every cell pin is reached.
After pass 6 the rest are spread over M2 to M4::

    Viol/Layer          M2     V2     M3     V3     M4     V4     M5     M6
    CutSpcTbl            0      0      0      7      0      4      0      0
    EOL                  5      0      0      0      4      0      0      0
    Metal Spacing       32      0     22      0     10      0      2      1
    Short               21      1     11      0      7      0      2      0
    eolKeepOut          27      0      0      0     18      0      3      0

(this table is after pass 5). The later passes use under two of the
eight threads (17 CPU minutes in 11), so each pass waits on a few slow
regions rather than on the marker count. Where those regions are is
not known yet: the router writes its marker file at pass 10.

The route was still running when this record was written, so its final
marker count, the ECO, the GDS and the whole sign-off run on it are not
here yet. Nothing in this record was checked against sign-off.
