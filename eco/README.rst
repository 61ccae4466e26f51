Metal-only changes of earlier releases
======================================

The layouts of the head are new base layers, so no ECO of an earlier release
is part of the build or of CI. The scripts, patches, sign-off configurations
and checks of each such change are kept here under the paths that they had
in the commit that runs them, where they stand without this folder's prefix:

.. list-table::
   :header-rows: 1

   * - folder
     - change
     - runs at
   * - ``release_1_1``
     - MEMORY FAILS names the failing SRAM, on release 1.0's layouts
     - commit 9bd097b
   * - ``release_1_4``
     - transport error indicator dropped as a framing error, STATUS[1] and
       revision 0x02, on release 1.3's layouts
     - commit 198357b
