Belluno-FEC runs
================

Each run of the flow that decided something has a row in the table below and
a short record beside this file. Figures are at the slow corner (SS, 0.63 V,
100 C) with 5% OCV and the specification's uncertainty unless a record says
otherwise.

.. csv-table:: Runs of the flow.
   :file: runs.csv
   :header-rows: 1
